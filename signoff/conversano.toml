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


# The cases with true bearings: the bearing tap's three, the nine of
# overlapping beacons, a burst detected on parity 0 between dump windows and
# two beacons moving at 2.5 m/s, beside the twelve runs of design.json. The bearing
# error monitor fails a run whose bearing is more than 3 degrees off, so
# the bench check holds that bound; a second bench's figures reach no goal.
[[extra_bench]]
top = "chip_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/result_board.sv", "tb/conversano_tb.sv",
         "tests/bench/bearing_error.sv", "tests/bench/chip_tb.sv"]
plusargs = ["+test=bearing_even0", "+test=bearing_odd1", "+test=bearing_cursor28", "+test=overlap",
            "+test=overlap_spread", "+test=detect_parity0", "+test=overlap_cluster", "+test=overlap_close",
            "+test=overlap_close_levels", "+test=overlap_workload", "+test=overlap_one",
            "+test=overlap_one_equal", "+test=overlap_one_levels", "+test=moving_away", "+test=moving_closer"]
