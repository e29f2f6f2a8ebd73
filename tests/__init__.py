# Bench cases and model tests
