# =============================================================================
# outwash_cpr.toml  Sign-off configuration for the Outwash-CPR macro
# =============================================================================

include  = "signoff/outwash_cpr.limits.toml"
design   = "design.json"
patience = 4

[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/outwash_cpr/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/outwash_cpr/$variant/$stage.odb"
gds   = "build/flow/results/asap7/outwash_cpr/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/outwash_cpr.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/outwash_cpr.sdc"]

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each passed as data through its own cpr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req", "u_ring.st_ack"]
reason = "ring-domain request and status acknowledge, each through a cpr_sync pair on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ack", "u_ring.ready", "u_ring.st_req"]
reason = "main-domain acknowledge, ready flag and status request, each through a cpr_sync pair on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.send"]
reason = "the send register holds still while the request is high, and pend_copy loads it only through the clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.st_data"]
reason = "st_data holds still while the status request is high, and the shadow loads it only when the synchronised request is seen"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# Flip-chip bumps of 16 um sit on a staggered grid, each rail about 50 um
# apart, in four rows 28 um apart. Each bump lands on the M9 strap of its
# rail under the pad and feeds it at eight points across the 4 um strap and
# 12 um along it. The x positions are strap centres, counted from the die's
# west edge.
[power.sources]
VDD = [
  ["M9", 29.76, 12.0], ["M9", 32.16, 12.0], ["M9", 29.76, 16.0], ["M9", 32.16, 16.0],
  ["M9", 29.76, 20.0], ["M9", 32.16, 20.0], ["M9", 29.76, 24.0], ["M9", 32.16, 24.0],
  ["M9", 116.16, 12.0], ["M9", 118.56, 12.0], ["M9", 116.16, 16.0], ["M9", 118.56, 16.0],
  ["M9", 116.16, 20.0], ["M9", 118.56, 20.0], ["M9", 116.16, 24.0], ["M9", 118.56, 24.0],
  ["M9", 72.96, 40.0], ["M9", 75.36, 40.0], ["M9", 72.96, 44.0], ["M9", 75.36, 44.0],
  ["M9", 72.96, 48.0], ["M9", 75.36, 48.0], ["M9", 72.96, 52.0], ["M9", 75.36, 52.0],
  ["M9", 159.36, 40.0], ["M9", 161.76, 40.0], ["M9", 159.36, 44.0], ["M9", 161.76, 44.0],
  ["M9", 159.36, 48.0], ["M9", 161.76, 48.0], ["M9", 159.36, 52.0], ["M9", 161.76, 52.0],
  ["M9", 29.76, 68.0], ["M9", 32.16, 68.0], ["M9", 29.76, 72.0], ["M9", 32.16, 72.0],
  ["M9", 29.76, 76.0], ["M9", 32.16, 76.0], ["M9", 29.76, 80.0], ["M9", 32.16, 80.0],
  ["M9", 116.16, 68.0], ["M9", 118.56, 68.0], ["M9", 116.16, 72.0], ["M9", 118.56, 72.0],
  ["M9", 116.16, 76.0], ["M9", 118.56, 76.0], ["M9", 116.16, 80.0], ["M9", 118.56, 80.0],
  ["M9", 72.96, 96.0], ["M9", 75.36, 96.0], ["M9", 72.96, 100.0], ["M9", 75.36, 100.0],
  ["M9", 72.96, 104.0], ["M9", 75.36, 104.0], ["M9", 72.96, 108.0], ["M9", 75.36, 108.0],
  ["M9", 159.36, 96.0], ["M9", 161.76, 96.0], ["M9", 159.36, 100.0], ["M9", 161.76, 100.0],
  ["M9", 159.36, 104.0], ["M9", 161.76, 104.0], ["M9", 159.36, 108.0], ["M9", 161.76, 108.0],
]
VSS = [
  ["M9", 67.56, 12.0], ["M9", 69.96, 12.0], ["M9", 67.56, 16.0], ["M9", 69.96, 16.0],
  ["M9", 67.56, 20.0], ["M9", 69.96, 20.0], ["M9", 67.56, 24.0], ["M9", 69.96, 24.0],
  ["M9", 153.96, 12.0], ["M9", 156.36, 12.0], ["M9", 153.96, 16.0], ["M9", 156.36, 16.0],
  ["M9", 153.96, 20.0], ["M9", 156.36, 20.0], ["M9", 153.96, 24.0], ["M9", 156.36, 24.0],
  ["M9", 24.36, 40.0], ["M9", 26.76, 40.0], ["M9", 24.36, 44.0], ["M9", 26.76, 44.0],
  ["M9", 24.36, 48.0], ["M9", 26.76, 48.0], ["M9", 24.36, 52.0], ["M9", 26.76, 52.0],
  ["M9", 110.76, 40.0], ["M9", 113.16, 40.0], ["M9", 110.76, 44.0], ["M9", 113.16, 44.0],
  ["M9", 110.76, 48.0], ["M9", 113.16, 48.0], ["M9", 110.76, 52.0], ["M9", 113.16, 52.0],
  ["M9", 67.56, 68.0], ["M9", 69.96, 68.0], ["M9", 67.56, 72.0], ["M9", 69.96, 72.0],
  ["M9", 67.56, 76.0], ["M9", 69.96, 76.0], ["M9", 67.56, 80.0], ["M9", 69.96, 80.0],
  ["M9", 153.96, 68.0], ["M9", 156.36, 68.0], ["M9", 153.96, 72.0], ["M9", 156.36, 72.0],
  ["M9", 153.96, 76.0], ["M9", 156.36, 76.0], ["M9", 153.96, 80.0], ["M9", 156.36, 80.0],
  ["M9", 24.36, 96.0], ["M9", 26.76, 96.0], ["M9", 24.36, 100.0], ["M9", 26.76, 100.0],
  ["M9", 24.36, 104.0], ["M9", 26.76, 104.0], ["M9", 24.36, 108.0], ["M9", 26.76, 108.0],
  ["M9", 110.76, 96.0], ["M9", 113.16, 96.0], ["M9", 110.76, 100.0], ["M9", 113.16, 100.0],
  ["M9", 110.76, 104.0], ["M9", 113.16, 104.0], ["M9", 110.76, 108.0], ["M9", 113.16, 108.0],
]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The project's own target checks, each given a damaged copy to reject

[[fault]]
patch   = "tests/faults/loop_stage_added.patch"
command = "make check-loop-latency"
says    = "misses (loop_latency_edges)"

[[fault]]
name    = "slvt_swapped"
build   = "DATABASE=build/flow/results/asap7/outwash_cpr/$variant/6_final.odb openroad -no_init -exit tests/faults/slvt_swapped.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make check-netlist"
says    = "misses (slvt_share_pct)"

[[fault]]
name    = "gates_bypassed"
build   = "DATABASE=build/flow/results/asap7/outwash_cpr/$variant/6_final.odb openroad -no_init -exit tests/faults/gates_bypassed.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make check-netlist"
says    = "misses (gated_flops_pct)"

[[fault]]
name    = "signal_on_m8"
build   = "DATABASE=build/flow/results/asap7/outwash_cpr/$variant/6_final.odb openroad -no_init -exit tests/faults/signal_on_m8.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make check-layout"
says    = "misses (signal_wire_top_layer)"

[[fault]]
name    = "chain_cut"
build   = "DATABASE=build/flow/results/asap7/outwash_cpr/$variant/6_final.odb openroad -no_init -exit tests/faults/chain_cut.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make check-layout"
says    = "does not reach scan_out"
