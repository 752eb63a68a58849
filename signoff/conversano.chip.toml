# Conversano-USBL chip views, corners, modes and settings, shared by the base
# and ECO sign-off configurations

# cells, pads and bond pads, as the layout flow placed them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# corners, with the I/O cells' views beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan is stitched in the layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The memory clear and clock gate checks look inside the design, which the
# main bench never does, so they stand in a second bench of the same top. The
# schedule checks read PERF against the lanes' symbol time, with lane 0 alone
# in lane0_idle, and time the shift of group 0 against tclk.
[[extra_bench]]
top = "conversano_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/result_board.sv", "tb/conversano_tb.sv", "tb/bound_checks.sv",
         "tb/schedule_checks.sv"]
plusargs = ["+test=dp_restart", "+test=resets", "+test=test_mode", "+test=lane0_idle"]

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain passes from one clock branch to another inside a shift group through a lockup latch, which holds the data half a cycle so that no hold race is left between the branches"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_*_adc_bclk/pad", "u_*_adc_frame/pad", "u_*_spi_miso/pad", "u_*_irq/pad", "u_*_scan_out_*/pad"]
reason = "the 10 pF board load of every output lies beyond the output pads' own Liberty limits of slew and capacitance, though inside the range of their delay tables"

# The kit's extra rule decks run flat on one thread: on this 2.9 mm die they
# took 3 h 16 min with one part over three hours (make drc-extra, run r08). A
# release of over 10,000 cells leaves them out as well, so every whole run is
# judged on the main rules and density.
[decks]
extra_rules = false
