include = ["signoff/gain_optimizer.limits.toml", "signoff/gain_optimizer.power.toml", "signoff/gain_optimizer.common.toml"]

[files]
synth = "build/gain_optimizer/1_synth.v"
odb = "build/gain_optimizer/6_final.odb"
gds = "build/gain_optimizer/6_final.gds"
