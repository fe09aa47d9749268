s/^set core_func_period [0-9.]*$/set core_func_period 909/
