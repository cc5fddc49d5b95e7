# ------------------------------------------------------------------
# sie.toml   Sign-off configuration of the sie block
# ------------------------------------------------------------------

include = ["signoff/sie.limits.toml", "signoff/sie.feeds.toml"]
design  = "design.json"
patience = 3

# The flow's build folder; a trial folder can stand in with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/1_synth.v"
odb   = "build/$flow/6_final.odb"
gds   = "build/$flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sie_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after global placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------
# Registers that synthesis moves
# ------------------------------------------------------------------

[[retimed]]
registers = ["u_ingress.skid_read"]
reason    = "the memory pass of synthesis (memory_dff) folds the skid buffer's read index into the read port of its entries, and memory_map rebuilds it as an unnamed copy"

# ------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------

# The limits budget the scan ports in shift mode only. In functional mode
# they are idle but still timed, with the budget of the reset pin of their
# own clock beside them on the south edge.
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 5

# ------------------------------------------------------------------
# Clock-domain crossings, all inside the egress
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.core_ack", "u_egress.core_request", "u_egress.fabric_ack", "u_egress.fabric_request",
          "u_egress.read_gray", "u_egress.read_pointer[3]", "u_egress.write_gray", "u_egress.write_pointer[3]"]
reason = "reset handshake flags and Gray FIFO pointers, each through a two-stage sie_sync; the top bit of each Gray pointer is the top bit of its binary pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.g_word[*].word"]
to     = ["u_egress.eg_data", "u_egress.eg_last"]
reason = "FIFO words, written in clk_core and read in clk_fabric only once the synchronised Gray write pointer shows them written"

# ------------------------------------------------------------------
# Goals of release 1.1: the block's own timing margin
# ------------------------------------------------------------------

# Hold inside a block read 4 to 6 ps worse in flat chip timing than alone (the sign-off command's
# closing notes, section "asap7, at 20,000 cells and more"), so the block keeps 5 ps of hold at
# every corner and in both modes, on every endpoint, ports and SRAM pins included. Setup at SS
# keeps 20 ps, so that the hold repair does not spend the setup margin. The worst slew of 0.304
# ns (5% under the limit) has no figure of the command's; scripts/slew_margin.tcl measures it on
# the final database (make slew-margin).

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

[[fault]]
patch = "signoff/faults/drop_saturated_write.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/count_at_load.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/no_resend.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/count_stale.patch"
fails = "bench"
