# Top level make rules
