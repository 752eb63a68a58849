# Conversano-USBL sign-off of the metal-only ECO
# It runs from the patched copy that make eco builds (build/eco/src), so the
# design, the bench and the synthesis are the patched ones, and the base's
# results lie two folders up.
include = ["signoff/conversano.limits.toml", "signoff/conversano.crossings.toml", "signoff/conversano.chip.toml"]
name = "conversano-eco"
design = "$design"

# The patched design's bench holds the new cases' runs in place of three of
# its twelve, which run below and in the second bench. make eco-signoff also
# runs the bench and the gate simulation with design_locked.json, the
# checkout's own twelve runs on the patched RTL and the ECO's netlist.
[vars]
design = "design.json"
results = "build/flow/results/ihp-sg13g2/conversano/eco"
base = "../../flow/results/ihp-sg13g2/conversano/base"

[files]
synth = "build/synth/conversano_chip.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The run that the new cases displace and the second bench does not hold
[[extra_bench]]
top = "conversano_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/result_board.sv", "tb/conversano_tb.sv"]
plusargs = ["+test=weak"]

# Only wires and vias may change. The four spare flops that hold the lanes'
# start parities join leaf nets of the decision unit's clock tree and its reset
# net by metal; they are the only new clock sinks.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["spare_*_flop"]
reason = "the start parity of each lane's burst is held in a spare flop, whose clock pin joins a leaf net of the decision unit's ungated clock by metal"

# The worst bearing error over the new cases' runs
[[goal]]
figure = "bench_max_bearing_error_deg"
max = 3.0

# The size of the change
[[goal]]
figure = "nets_rerouted"
max = 200
