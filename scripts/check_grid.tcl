read_db $::env(PLACED_DB)

# every placed cell on the supply grid
check_power_grid -net VDD
check_power_grid -net VSS
