include = "signoff/daisy_lfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/daisy_lfe.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# The specification gives no functional budget for the resets and scan ports. They are
# timed as synchronous inputs at half the period of their own clock.
[[timing.port]]
name = ["rst_n", "hresetn", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[mode]]
name = "func"
sdc = ["constraints/daisy_lfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daisy_lfe_shift.sdc"]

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
