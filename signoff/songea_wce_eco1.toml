include = "signoff/songea_wce_eco1.limits.toml"
design = "designs/songea_wce_eco1.json"
patience = 4

[files]
synth = "build/songea_wce_eco1/synth.v"
odb = "build/songea_wce_eco1/6_final.odb"
gds = "build/songea_wce_eco1/6_final.gds"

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
model = ["build/songea_wce_eco1/src/tb/fakeram_256x64.v"]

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

# clock-domain crossings between clk and ring_clk, and the board's inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
reason = "power-off request from the board, asynchronous to clk, into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["config_ack_reg", "config_request_reg", "config_valid_reg", "status_ack_reg", "status_request_reg"]
reason = "levels of the configuration and status handshakes between ring_clk and clk, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion and synchronised release: rst_n into clk, ring_rst_n into ring_clk and into clk, where it holds off beats and starts"

[[crossing]]
scheme = "qualified"
from = ["config_hold[*]_reg", "u_cfg.toggle_reg", "u_cfg.fresh_reg"]
reason = "configuration word held by the ring while its request is open; clk copies it only in the cycle that the synchronised request marks"

[[crossing]]
scheme = "qualified"
from = ["status_hold[*]_reg"]
reason = "status word held by clk while its request is open; the ring copies it only when the synchronised request changes"

# the released top's layout, which the ECO keeps but for the added registers
[frozen]
start = "build/songea_wce/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_obuf*.credit_error_reg", "status_hold[51]_reg", "u_ring.status[51]_reg"]
reason = "the credit error flag of each output buffer and its bit in both status copies are new registers of ECO 1, hung on leaves of the released tree"

# Own targets of ECO 1. The patched cones need 1,090 gates and 6 registers
# (build/songea_wce_eco1/cones.txt), and no cell of the released top may
# move. The rerouted nets are recorded.
[[goal]]
figure = "cells_added"
max = 1096

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
