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
# apart, in four rows 28 um apart. Each bump feeds the M9 strap under it at
# three points across the pad. The x positions are strap centres, which keep
# their place from the core's west edge whatever the outline.
[power.sources]
VDD = [
  ["M9", 30.96, 12.0], ["M9", 30.96, 18.0], ["M9", 30.96, 24.0],
  ["M9", 117.36, 12.0], ["M9", 117.36, 18.0], ["M9", 117.36, 24.0],
  ["M9", 74.16, 40.0], ["M9", 74.16, 46.0], ["M9", 74.16, 52.0],
  ["M9", 160.56, 40.0], ["M9", 160.56, 46.0], ["M9", 160.56, 52.0],
  ["M9", 30.96, 68.0], ["M9", 30.96, 74.0], ["M9", 30.96, 80.0],
  ["M9", 117.36, 68.0], ["M9", 117.36, 74.0], ["M9", 117.36, 80.0],
  ["M9", 74.16, 96.0], ["M9", 74.16, 102.0], ["M9", 74.16, 108.0],
  ["M9", 160.56, 96.0], ["M9", 160.56, 102.0], ["M9", 160.56, 108.0],
]
VSS = [
  ["M9", 70.96, 12.0], ["M9", 70.96, 18.0], ["M9", 70.96, 24.0],
  ["M9", 157.36, 12.0], ["M9", 157.36, 18.0], ["M9", 157.36, 24.0],
  ["M9", 27.76, 40.0], ["M9", 27.76, 46.0], ["M9", 27.76, 52.0],
  ["M9", 114.16, 40.0], ["M9", 114.16, 46.0], ["M9", 114.16, 52.0],
  ["M9", 70.96, 68.0], ["M9", 70.96, 74.0], ["M9", 70.96, 80.0],
  ["M9", 157.36, 68.0], ["M9", 157.36, 74.0], ["M9", 157.36, 80.0],
  ["M9", 27.76, 96.0], ["M9", 27.76, 102.0], ["M9", 27.76, 108.0],
  ["M9", 114.16, 96.0], ["M9", 114.16, 102.0], ["M9", 114.16, 108.0],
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
