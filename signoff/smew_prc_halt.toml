include = "signoff/smew_prc_halt.limits.toml"
design = "eco/design.json"

# Release 1.1, the trading halt, as a functional ECO on the signed-off final
# database of release 1.0.1. Its design and testbench are the patched copies
# that make eco-sources writes under build/eco/src; make halt writes the ECO's
# database to build/flow/halt (flow/eco_patch.py, flow/halt_eco.tcl).

[vars]
flow = "build/flow/halt"

[files]
synth = "$flow/synth.v"                  # the patched RTL, synthesised by the flow's script
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MACROS
# The bench's models stand in for all three, as at level smew_prc.

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/prc_macro_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/prc_macro_models.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/prc_macro_models.sv"]

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# SCAN
# No functional data passes the chains, but their ports stay timed in
# functional mode, with the decision port's budget.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop and sixteen chains are stitched by location after global placement; the ECO's new registers join chains 0 to 14 next to their nearest member"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "register-port request level from cfg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_parity"]
to = ["u_cfg_core.u_parity_sync.stage1"]
reason = "request parity from cfg_clk into core_clk, compared after the request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_parity", "u_cfg_port.request_write", "u_cfg_port.request_address", "u_cfg_port.request_wdata"]
reason = "held by the cfg side while the request is high; the core latches them when it takes the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.busy", "u_cfg_core.done"]
reason = "busy and done levels from core_clk into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.done_parity", "u_cfg_core.read_data"]
reason = "held by the core while done is high; the cfg side captures them when the synchronized done ends the request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each into the two-flop reset synchronizer of its own domain"

# POWER

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_64x256 = 2.2

# FROZEN
# The ECO keeps the signed-off database's pins, pin order, outline, clock tree
# and placement. Exceptions: the seven new registers are new sinks of the
# clock tree; the 59 gates that the patch leaves without loads are removed.
# They are listed by name as flow/eco_patch.py reported them for r13's final
# netlist (its patch report, build/flow/halt/patch.txt); a patch that removed
# other gates would fail the frozen check on each of them.

[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cfg_core.halt*", "u_issue.stage_halted*", "u_issue.decide_halted*", "place12000", "place12016",
         "place12017", "u_cfg_core._19686_", "u_cfg_core._19687_", "u_cfg_core._19688_", "u_cfg_core._19689_",
         "u_cfg_core._19730_", "u_cfg_core._19733_", "u_cfg_core._19736_", "u_cfg_core._19738_", "u_cfg_core._19739_",
         "u_cfg_core._19740_", "u_cfg_core._19743_", "u_cfg_core._19745_", "u_cfg_core._19746_", "u_cfg_core._19747_",
         "u_cfg_core._19748_", "u_cfg_core._19750_", "u_cfg_core._19751_", "u_cfg_core._19754_", "u_cfg_core._19755_",
         "u_cfg_core._19758_", "u_cfg_core._19761_", "u_cfg_core._19763_", "u_cfg_core._19768_", "u_cfg_core._19769_",
         "u_cfg_core._19771_", "u_cfg_core._19772_", "u_cfg_core._19773_", "u_cfg_core._19774_", "u_cfg_core._19775_",
         "u_cfg_core._19776_", "u_cfg_core._19777_", "u_cfg_core._19779_", "u_reduce._542_", "u_reduce._545_",
         "u_reduce._546_", "u_reduce._550_", "u_reduce._557_", "u_reduce._558_", "u_reduce._567_", "u_reduce._569_",
         "u_reduce._570_", "u_reduce._571_", "u_reduce._572_", "u_reduce._582_", "u_reduce._584_", "u_reduce._585_",
         "u_reduce._586_", "u_reduce._587_", "u_reduce._588_", "u_reduce._589_", "u_reduce._590_", "u_reduce._591_",
         "u_reduce._592_", "u_reduce._593_", "u_reduce._597_", "u_reduce._598_"]
reason = "new registers of the halt are new clock sinks; gates that the patch leaves dead are removed"

# ECO TARGETS
# Set from the patch before the layout run: 7 registers and 97 gates new,
# 58 gates dead on r09's final netlist (59 on r13's), 1 net rectified (the accept decision to the 16 lanes) and
# 12 register inputs rewired. Repair adds buffers for hold on the new
# registers and their scan paths. Each new cell reroutes about four nets and
# those of its row neighbours, and the nets whose guides cross it. On r09's
# final database the first patch (89 cells added) unwired 1,670 nets and the
# sign-off counted 1,525 rerouted; the proved patch adds 115 cells and unwires
# 1,908 nets there, so the bar is 2,000.

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# FAULTS
# As at level smew_prc, planted in the ECO's database and netlists. Each own
# check is called directly on the ECO's files.

[[fault]]
name = "halt_order_handshake_pins_swapped"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/order_handshake_pins_swapped.tcl"
command = "ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL south pins"
needs = ["build/flow/halt/final.odb"]

[[fault]]
name = "halt_lanes_on_slvt"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/lanes_on_slvt.tcl"
command = "ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit scripts/vt_mix.tcl"
says = "FAIL SLVT share"
needs = ["build/flow/halt/final.odb"]

[[fault]]
name = "halt_lane_adder_moved_away"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/lane_adder_moved_away.tcl"
command = "ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit scripts/forwarding_nets.tcl"
says = "FAIL worst"
needs = ["build/flow/halt/final.odb"]

[[fault]]
name = "halt_clock_tree_removed"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/clock_tree_removed.tcl"
command = "ODB=build/flow/halt/final.odb SPEF=build/flow/halt/final.spef CHECKS_DIR=build/checks/halt openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL no clock tree buffers"
needs = ["build/flow/halt/final.odb", "build/flow/halt/final.spef"]

[[fault]]
name = "halt_leaf_clock_buffer_cut"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/leaf_clock_buffer_cut.tcl"
command = "ODB=build/flow/halt/final.odb SPEF=build/flow/halt/final.spef CHECKS_DIR=build/checks/halt openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL clocks reach"
needs = ["build/flow/halt/final.odb", "build/flow/halt/final.spef"]

[[fault]]
name = "halt_decision_leaf_buffer_downsized"
build = "env FAULT_ODB=build/flow/halt/final.odb openroad -no_init -no_splash -exit tests/faults/decision_leaf_buffer_downsized.tcl"
command = "ODB=build/flow/halt/final.odb SPEF=build/flow/halt/final.spef CHECKS_DIR=build/checks/halt openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL port register"
needs = ["build/flow/halt/final.odb", "build/flow/halt/final.spef"]

[[fault]]
name = "halt_scan_chains_crossed"
build = "env FAULT_NETLIST=build/flow/halt/final.v FAULT_CHAINS=build/flow/halt/reports/eco/scan_chains.txt tclsh tests/faults/scan_chains_crossed.tcl"
command = "scripts/scan_shift --netlist build/flow/halt/final.v --chains build/flow/halt/reports/eco/scan_chains.txt --out build/checks/halt/scan_shift"
says = "chain faults"
needs = ["build/flow/halt/final.v", "build/flow/halt/reports/eco/scan_chains.txt"]

[[fault]]
name = "halt_decision_valid_without_reset"
build = "env FAULT_NETLIST=build/flow/halt/synth.v tclsh tests/faults/decision_valid_without_reset.tcl"
command = "scripts/reset_xcheck --netlist build/flow/halt/synth.v --out build/checks/halt/reset_xcheck"
says = "FAIL control outputs unknown after reset"
needs = ["build/flow/halt/synth.v"]
