include = "signoff/daisy_lfe.limits.toml"
design = "designs/daisy_lfe_b0.json"
patience = 3

# Revision B0 is the base's synthesized netlist laid out again at the final clock.
[files]
synth = "build/flow/synth/daisy_lfe.v"
def = "build/b0/results/final.def"
gds = "build/b0/results/final.gds"

# B0 stands in the chip's place of the base, so its outline, ports and pins are held to
# the base's routed layout. Its RAMs, grid below M9, clock tree, placement and repair
# are its own.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# CLOCKS
# The locked entry for clk comes first and binds the period check, so the design's
# target_ns of 0.8929 is what holds the SDC to 892.9 ps. The setup uncertainty stays at
# the base's 27.8 ps, above 3% of the new period.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8929                 # 1.12 GHz
uncertainty_ns = [0.008, 0.0278]

# PORTS
# The specification gives no functional budget for the resets and scan ports. They are
# timed as synchronous inputs at half the period of their own clock.

[[timing.port]]
name = ["rst_n", "hresetn", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/daisy_lfe_func.sdc"]
vars = { CLK_PERIOD_PS = "892.9" }

[[mode]]
name = "shift"
sdc = ["constraints/daisy_lfe_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# AHB-Lite fields that the slave does not decode: bursts are taken as single transfers,
# protection and locking carry no meaning for these registers, and BUSY gets the same
# zero-wait OKAY as IDLE, so only the upper bit of HTRANS is read.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite control fields that the register block ignores (interface specification, Register block, Transfers)"
# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_epoch.sweep_active", "u_epoch.table_ready", "u_regs.commit_toggle", "u_regs.read_toggle",
  "u_regs_clk.commit_ack_toggle", "u_regs_clk.hclk_view", "u_regs_clk.link_clk_reset", "u_regs_clk.read_ack_toggle"]
reason = "status bits, the link reset views and the commit and read handshake toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.link_hclk_reset"]
reason = "the AHB side's reset, seen by the clk side through its own synchronizer and stretched there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow"]
to = ["u_epoch.staged_boundaries"]
reason = "the shadow boundaries are held from the commit write until its acknowledge, and copied on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_address"]
to = ["u_regs_clk.counter_index", "u_regs_clk.epoch_selected"]
reason = "the read address is held while a read is in flight, and taken on the synchronized read toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs_clk.read_data"]
to = ["u_regs.hrdata"]
reason = "the read data is held until the next read, and taken on the synchronized acknowledge toggle"
