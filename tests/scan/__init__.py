# Scan shift test
