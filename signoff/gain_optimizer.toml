include = ["signoff/gain_optimizer.limits.toml", "signoff/gain_optimizer.power.toml", "signoff/gain_optimizer.common.toml"]

[files]
synth = "build/gain_optimizer/1_synth.v"
odb = "build/gain_optimizer/6_final.odb"
gds = "build/gain_optimizer/6_final.gds"

# The LEF abstract under views/frozen, copied by make views-commit from the one that make views writes, equals the
# one that the run has just built. The Liberty models under views/frozen are release 1.2's (run r15); the planned trees
# of the other high-fanout nets change the layout and so its timing, and the models are compared again once those of
# a run with the trees are committed.
[[rebuilt]]
committed = "views/frozen/gain_optimizer.lef"
built = "build/views/gain_optimizer.lef"
