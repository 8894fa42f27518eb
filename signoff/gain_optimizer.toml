include = ["signoff/gain_optimizer.limits.toml", "signoff/gain_optimizer.power.toml", "signoff/gain_optimizer.common.toml"]

[files]
synth = "build/gain_optimizer/1_synth.v"
odb = "build/gain_optimizer/6_final.odb"
gds = "build/gain_optimizer/6_final.gds"

# The hand-off views under views/frozen, copied by make views-commit from those that make views writes, equal the
# ones that the run has just built.
[[rebuilt]]
committed = "views/frozen/gain_optimizer.lef"
built = "build/views/gain_optimizer.lef"

[[rebuilt]]
committed = "views/frozen/*.lib"
built = "build/views/*.lib"
