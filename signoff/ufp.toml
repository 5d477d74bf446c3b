include = ["signoff/ufp.limits.toml", "signoff/ufp_settings.toml"]
design = "design.json"

[files]
synth = "build/ufp/synth/ufp.v"
def = "build/ufp/8_final.def"
gds = "build/ufp/8_final.gds"
