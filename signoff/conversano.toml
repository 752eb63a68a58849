# Conversano-USBL sign-off configuration
include = ["signoff/conversano.limits.toml", "signoff/conversano.crossings.toml", "signoff/conversano.chip.toml"]
design = "design.json"

# the layout flow's results; a trial layout elsewhere is judged with -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/conversano/base"

[files]
synth = "build/synth/conversano_chip.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

