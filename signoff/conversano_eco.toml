# Conversano-USBL sign-off of the metal-only ECO
# It runs from the patched copy that make eco builds (build/eco/src), so the
# design, the bench and the synthesis are the patched ones, and the base's
# results lie two folders up.
include = ["signoff/conversano.limits.toml", "signoff/conversano.crossings.toml", "signoff/conversano.chip.toml"]
name = "conversano-eco"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/conversano/eco"
base = "../../flow/results/ihp-sg13g2/conversano/base"

[files]
synth = "build/synth/conversano_chip.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The new cases of the bearing fix, each judged against its true bearing
[[extra_bench]]
top = "conversano_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/result_board.sv", "tb/conversano_tb.sv",
         "tests/bench/bearing_error.sv"]
plusargs = ["+test=bearing_even0", "+test=bearing_odd1", "+test=bearing_cursor28"]

# Only wires and vias may change. The four spare flops that hold the lanes'
# start parities join leaf nets of the decision unit's clock tree and its reset
# net by metal; they are the only new clock sinks.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["spare_*_flop"]
reason = "the start parity of each lane's burst is held in a spare flop, whose clock pin joins a leaf net of the decision unit's ungated clock by metal"

# The bearing error of the new cases
[[goal]]
figure = "bench_bearing_error_deg"
max = 3.0

# The size of the change
[[goal]]
figure = "nets_rerouted"
max = 200
