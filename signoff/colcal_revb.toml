include = ["signoff/colcal.limits.toml", "signoff/coverage.toml"]
design = "$revb/design.json"
patience = 4

# axi_clk is core_clk divided by two at the source, with coinciding rising edges
related_clocks = [["core_clk", "axi_clk"]]

# Revision B's build folder, as make's BUILD_REVB
[vars]
revb = "build/revb"

[files]
synth = "$revb/synth.v"
odb = "$revb/final.odb"
gds = "$revb/final.gds"

# Revision B is revision A's layout with a new netlist, so only the outline and pins can be held
# here against revision A's final database. Macro places are compared by make compare-revisions.
[frozen]
start = "build/colcal/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "revision B keeps revision A's die, core and pins so that both revisions share one abstract; cells, wiring and the clock tree are built anew for the new netlist"

[[mode]]
name = "func"
sdc = ["constraints/colcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colcal_shift.sdc"]

# The flow uses a run-time copy of the kit's LEF with ANTENNAGATEAREA 0.06 on each input pin,
# written by scripts/sram_views.tcl; timing uses the kit's own typical Liberty. From global routing
# on, the routed database gives each input the gate area measured in the macro's layout, less an
# allowance for the macro's own metal (scripts/sram_antenna.py), and the antenna check reads that.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$revb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$revb/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["u_coef*.u_macro/addr0*", "u_coef*.u_macro/addr1*", "u_coef*.u_macro/wmask0*",
        "u_cov*.u_macro/addr0*", "u_cov*.u_macro/addr1*", "u_cov*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits its address and mask pins to a 40 ps transition, which no sky130hd cell meets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into 16 chains after placement; the RTL has the scan ports with scan_out tied low"

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "synthesis turns enable registers into clock gates whose test enable is gate_test_en, so with test_mode high they load every cycle where the RTL's registers hold"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin enters only the two-flop synchroniser of its own clock domain"


# PORTS beyond the specification's budgets, which are given for the functional mode
# Scan ports are idle in functional mode; in shift mode they have half the 50 ns shift cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 8.1]

# Every port is driven and loaded as the SDC states: a buf_4 and 20 fF.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The AXI4-Lite slave ignores address bits 1:0 and the protection bits, as the interface states.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and the slave gives every access the same protection"
