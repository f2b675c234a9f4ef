include = "signoff/castro_cce_eco2.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco2/synth/castro_cce.v"
def = "build/flow/results/asap7/castro_cce/eco2/6_final.def"
gds = "build/flow/results/asap7/castro_cce/eco2/6_final.gds"

# METAL-ONLY ECO
# Release 1.5 patches release 1.4's final layout in the routing layers alone. Spare gates that stand in the
# layout are connected, and no cell is added, removed, sized or moved.
[frozen]
start = "build/flow/results/asap7/castro_cce/eco/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the ECO connects spare cells of release 1.4's layout by signal wires on M2 to M7 and their vias, and leaves every cell, the fill, the clock tree and the supply mesh on M8 and M9 as they are; M1 is not frozen, because a reconnected pin takes a new V1 via"

# TIMING MARGINS
# A top that times the block flat reads hold inside it 4 to 6 ps worse than the block alone, so the block
# keeps 6 ps of hold, and 25 ps of setup at the slow corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.025

# SPEED GRADE
# The layout is closed at 1.15 GHz, so that it serves the 1.06 GHz grade too. A constraint loosened past
# 870 ps fails here.
[[goal]]
figure = "period_ns"
max = 0.870

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit ships no usable simulation model for these three, so the project's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, so the RTL has the scan ports but no chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset pin is asynchronous and is sampled as data by its own two-flop synchronizer, because the scan flops have no asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_regs.u_sync_reg_pin.stage1"]
reason = "the register-port reset pin is asynchronous and is sampled as data by two-flop synchronizers, its own in reg_clk, because the scan flops have no asynchronous reset, and one in clk, through which the core sees the pin before a cut write's enable"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
reason = "each domain's synchronized reset crosses to the other domain through a two-flop synchronizer, so that the register side reloads its references while either end is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.span_gray", "u_regs.block_gray", "u_regs.stall_gray"]
reason = "the status counters cross from the core as Gray codes, of which one bit changes per core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.flag_toggle", "u_regs.generation_delay[2]"]
reason = "sticky flags and the echo of the control generation cross from the core as toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_idle_q"]
reason = "the idle level crosses from the core and is only trusted once the echoed control generation matches"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.ctrl_generation"]
reason = "the enable level and the control generation toggle cross from the register port into the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.surf_base_reg", "u_regs.surf_pitch_reg"]
to = ["u_regs.surf_base", "u_regs.surf_pitch"]
reason = "the core's copy of SURF_BASE and SURF_PITCH is clocked, through a clock gate, only at the rise of its synchronized enable, at most 11.3 ns after the reg_ack of the write that set the enable, and the next write takes effect at least three reg_clk cycles (15 ns) after that reg_ack; the core also clocks it at every edge of a core reset with the enable set, up to clk edge 4 after the rst_n pin rises (at most 4.7 ns after the pin at 943 ps), and the interface forbids writes with the enable set while rst_n is low and for one reg_clk cycle (5 ns) after it rises"

# HAND-OFF VIEWS
# make views writes them from the final layout; the committed copies are what a top reads.
[[rebuilt]]
committed = "views/castro_cce.lef"
built = "build/views/castro_cce.lef"

[[rebuilt]]
committed = "views/castro_cce_*.lib"
built = "build/views/castro_cce_*.lib"

[[rebuilt]]
committed = "views/castro_cce_*.sdc"
built = "build/views/castro_cce_*.sdc"

# One setup arc of the slow model moved by 50 ps must fail the check of the views against flat timing.
[[fault]]
name = "moved_model_arc"
build = "tclsh tests/views_bad/move_arc.tcl"
command = "make views-check"
says = "miss: func SS frag_data[0] setup"
release = true
needs = ["build/views/castro_cce.v", "build/views/castro_cce.spef"]

# One late output delay of the functional view SDC moved by 20 ps must fail the check of the view SDCs' port
# budgets against the flat run's mean clock arrivals.
[[fault]]
name = "moved_view_budget"
build = "tclsh tests/views_bad/move_budget.tcl"
command = "make views-check"
says = "miss: func set_output_delay -max frag_ready"
release = true
needs = ["build/views/castro_cce.v", "build/views/castro_cce.spef"]

# The early clock-to-output arc of scan_out[0] in the fast shift model moved 20 ps earlier, which would hide a
# hold miss of the shift path at the top, must fail the check of the shift models against flat timing.
[[fault]]
name = "moved_shift_arc"
build = "tclsh tests/views_bad/move_shift_arc.tcl"
command = "make views-check"
says = "miss: shift FF scan_out[0] hold"
release = true
needs = ["build/views/castro_cce.v", "build/views/castro_cce.spef", "build/views/castro_cce_shift_FF.lib"]
