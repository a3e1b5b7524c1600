# Evaluator tile power at a light load
include = "signoff/mde_tile.toml"
name = "mde_tile"

# Random stalls on every link, at about 40% of the virus load's CTU rate
[vars]
workload = "test=stalls,seed=2"

[power]
workload = "$workload"
