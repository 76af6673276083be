include = "signoff/songea_wce.limits.toml"
design = "designs/songea_wce.json"
patience = 4

[files]
synth = "build/songea_wce/synth.v"
odb = "build/songea_wce/6_final.odb"
gds = "build/songea_wce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/songea_wce_func.sdc"]

[[mode]]
name = "pdoff"
sdc = ["constraints/songea_wce_pdoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/songea_wce_shift.sdc"]

# ports that the locked entries leave out: power handshake, resets, test
[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "wce_part"
lef = "build/wce_part/wce_part.lef"
gds = "build/wce_part/6_final.gds"
lib = { slow = "build/wce_part/wce_part_slow.lib", typical = "build/wce_part/wce_part_typical.lib", fast = "build/wce_part/wce_part_fast.lib" }
report = "build/signoff/wce_part/report.json"
model = [
  "rtl/wce_sram.v",
  "rtl/wce_icg.v",
  "rtl/wce_base.v",
  "rtl/wce_slot.v",
  "rtl/wce_win.v",
  "rtl/wce_span.v",
  "rtl/wce_seg.v",
  "rtl/wce_join.v",
  "rtl/wce_pstate.v",
  "rtl/wce_score.v",
  "rtl/wce_csel.v",
  "rtl/wce_commit.v",
  "rtl/wce_part.v"
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and are stitched into chains by location after global placement"
