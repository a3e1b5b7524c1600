# Engine top level power at a light load
include = "signoff/mde_top.toml"
name = "mde_top"

# Random stalls on every link, at about 40% of the virus load's CTU rate
[vars]
workload = "test=stalls,seed=2"

# Each tile copy counts with the tile's sign-off at the virus load unless
# power.macro_mw.mde_tile gives the tile's light figure, which make power-light
# adds in a configuration of its own that includes this one.
[power]
workload = "$workload"
