include = "signoff/wce_part.limits.toml"
design = "designs/wce_part.json"

[files]
synth = "build/wce_part/1_synth.v"
odb = "build/wce_part/6_final.odb"
gds = "build/wce_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wce_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_part_shift.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and are stitched into chains by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable and it has no clamp of its own, so test_mode stands on its port list only to give every level the same test ports"

# the partition's own ports, which the top's bench cannot see
[[extra_bench]]
top = "wce_part_tb"
files = ["tb/wce_part_watch.sv", "tb/wce_part_tb.sv"]
plusargs = ["+test=sweep", "+test=random"]
