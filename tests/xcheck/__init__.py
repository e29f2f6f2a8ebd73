# Unknown output check
