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
reason = "the send register has no reset and holds still while the request is high, and pend_copy loads it only through the clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.st_data"]
reason = "st_data has no reset and holds still while the status request is high and through a main reset, and the shadow loads it only when the synchronised request is seen"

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
# apart, in four rows 28 um apart. Each pad feeds the M9 straps of its rail
# that lie under it at four points 4 um apart along each. The x positions
# are strap centres, counted from the die's west edge.
# Begin of the table written by scripts/ir_sources.tcl (make ir-sources)
[power.sources]
VDD = [
  ["M9", 24.56, 12.0], ["M9", 24.56, 16.0], ["M9", 24.56, 20.0], ["M9", 24.56, 24.0],
  ["M9", 29.96, 12.0], ["M9", 29.96, 16.0], ["M9", 29.96, 20.0], ["M9", 29.96, 24.0],
  ["M9", 35.36, 12.0], ["M9", 35.36, 16.0], ["M9", 35.36, 20.0], ["M9", 35.36, 24.0],
  ["M9", 110.96, 12.0], ["M9", 110.96, 16.0], ["M9", 110.96, 20.0], ["M9", 110.96, 24.0],
  ["M9", 116.36, 12.0], ["M9", 116.36, 16.0], ["M9", 116.36, 20.0], ["M9", 116.36, 24.0],
  ["M9", 121.76, 12.0], ["M9", 121.76, 16.0], ["M9", 121.76, 20.0], ["M9", 121.76, 24.0],
  ["M9", 67.76, 40.0], ["M9", 67.76, 44.0], ["M9", 67.76, 48.0], ["M9", 67.76, 52.0],
  ["M9", 73.16, 40.0], ["M9", 73.16, 44.0], ["M9", 73.16, 48.0], ["M9", 73.16, 52.0],
  ["M9", 78.56, 40.0], ["M9", 78.56, 44.0], ["M9", 78.56, 48.0], ["M9", 78.56, 52.0],
  ["M9", 154.16, 40.0], ["M9", 154.16, 44.0], ["M9", 154.16, 48.0], ["M9", 154.16, 52.0],
  ["M9", 159.56, 40.0], ["M9", 159.56, 44.0], ["M9", 159.56, 48.0], ["M9", 159.56, 52.0],
  ["M9", 164.96, 40.0], ["M9", 164.96, 44.0], ["M9", 164.96, 48.0], ["M9", 164.96, 52.0],
  ["M9", 24.56, 68.0], ["M9", 24.56, 72.0], ["M9", 24.56, 76.0], ["M9", 24.56, 80.0],
  ["M9", 29.96, 68.0], ["M9", 29.96, 72.0], ["M9", 29.96, 76.0], ["M9", 29.96, 80.0],
  ["M9", 35.36, 68.0], ["M9", 35.36, 72.0], ["M9", 35.36, 76.0], ["M9", 35.36, 80.0],
  ["M9", 110.96, 68.0], ["M9", 110.96, 72.0], ["M9", 110.96, 76.0], ["M9", 110.96, 80.0],
  ["M9", 116.36, 68.0], ["M9", 116.36, 72.0], ["M9", 116.36, 76.0], ["M9", 116.36, 80.0],
  ["M9", 121.76, 68.0], ["M9", 121.76, 72.0], ["M9", 121.76, 76.0], ["M9", 121.76, 80.0],
  ["M9", 67.76, 96.0], ["M9", 67.76, 100.0], ["M9", 67.76, 104.0], ["M9", 67.76, 108.0],
  ["M9", 73.16, 96.0], ["M9", 73.16, 100.0], ["M9", 73.16, 104.0], ["M9", 73.16, 108.0],
  ["M9", 78.56, 96.0], ["M9", 78.56, 100.0], ["M9", 78.56, 104.0], ["M9", 78.56, 108.0],
  ["M9", 154.16, 96.0], ["M9", 154.16, 100.0], ["M9", 154.16, 104.0], ["M9", 154.16, 108.0],
  ["M9", 159.56, 96.0], ["M9", 159.56, 100.0], ["M9", 159.56, 104.0], ["M9", 159.56, 108.0],
  ["M9", 164.96, 96.0], ["M9", 164.96, 100.0], ["M9", 164.96, 104.0], ["M9", 164.96, 108.0],
]
VSS = [
  ["M9", 65.06, 12.0], ["M9", 65.06, 16.0], ["M9", 65.06, 20.0], ["M9", 65.06, 24.0],
  ["M9", 70.46, 12.0], ["M9", 70.46, 16.0], ["M9", 70.46, 20.0], ["M9", 70.46, 24.0],
  ["M9", 75.86, 12.0], ["M9", 75.86, 16.0], ["M9", 75.86, 20.0], ["M9", 75.86, 24.0],
  ["M9", 151.46, 12.0], ["M9", 151.46, 16.0], ["M9", 151.46, 20.0], ["M9", 151.46, 24.0],
  ["M9", 156.86, 12.0], ["M9", 156.86, 16.0], ["M9", 156.86, 20.0], ["M9", 156.86, 24.0],
  ["M9", 162.26, 12.0], ["M9", 162.26, 16.0], ["M9", 162.26, 20.0], ["M9", 162.26, 24.0],
  ["M9", 21.86, 40.0], ["M9", 21.86, 44.0], ["M9", 21.86, 48.0], ["M9", 21.86, 52.0],
  ["M9", 27.26, 40.0], ["M9", 27.26, 44.0], ["M9", 27.26, 48.0], ["M9", 27.26, 52.0],
  ["M9", 32.66, 40.0], ["M9", 32.66, 44.0], ["M9", 32.66, 48.0], ["M9", 32.66, 52.0],
  ["M9", 108.26, 40.0], ["M9", 108.26, 44.0], ["M9", 108.26, 48.0], ["M9", 108.26, 52.0],
  ["M9", 113.66, 40.0], ["M9", 113.66, 44.0], ["M9", 113.66, 48.0], ["M9", 113.66, 52.0],
  ["M9", 119.06, 40.0], ["M9", 119.06, 44.0], ["M9", 119.06, 48.0], ["M9", 119.06, 52.0],
  ["M9", 65.06, 68.0], ["M9", 65.06, 72.0], ["M9", 65.06, 76.0], ["M9", 65.06, 80.0],
  ["M9", 70.46, 68.0], ["M9", 70.46, 72.0], ["M9", 70.46, 76.0], ["M9", 70.46, 80.0],
  ["M9", 75.86, 68.0], ["M9", 75.86, 72.0], ["M9", 75.86, 76.0], ["M9", 75.86, 80.0],
  ["M9", 151.46, 68.0], ["M9", 151.46, 72.0], ["M9", 151.46, 76.0], ["M9", 151.46, 80.0],
  ["M9", 156.86, 68.0], ["M9", 156.86, 72.0], ["M9", 156.86, 76.0], ["M9", 156.86, 80.0],
  ["M9", 162.26, 68.0], ["M9", 162.26, 72.0], ["M9", 162.26, 76.0], ["M9", 162.26, 80.0],
  ["M9", 21.86, 96.0], ["M9", 21.86, 100.0], ["M9", 21.86, 104.0], ["M9", 21.86, 108.0],
  ["M9", 27.26, 96.0], ["M9", 27.26, 100.0], ["M9", 27.26, 104.0], ["M9", 27.26, 108.0],
  ["M9", 32.66, 96.0], ["M9", 32.66, 100.0], ["M9", 32.66, 104.0], ["M9", 32.66, 108.0],
  ["M9", 108.26, 96.0], ["M9", 108.26, 100.0], ["M9", 108.26, 104.0], ["M9", 108.26, 108.0],
  ["M9", 113.66, 96.0], ["M9", 113.66, 100.0], ["M9", 113.66, 104.0], ["M9", 113.66, 108.0],
  ["M9", 119.06, 96.0], ["M9", 119.06, 100.0], ["M9", 119.06, 104.0], ["M9", 119.06, 108.0],
]
# End of the table written by scripts/ir_sources.tcl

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

# Each gate-level check of the project is seen to fail once, on a damaged
# copy of the final database or of its own settings.
[[fault]]
name    = "scan_enable_cut"
build   = "openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make scan-sim"
says    = "SCAN FAIL"

[[fault]]
name    = "valid_reset_cut"
build   = "openroad -no_init -exit tests/faults/valid_reset_cut.tcl"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb"]
command = "make reset-sim"
says    = "RESET FAIL"

[[fault]]
patch   = "tests/faults/power_idle_window.patch"
needs   = ["build/flow/results/asap7/outwash_cpr/$variant/6_final.odb",
           "build/flow/results/asap7/outwash_cpr/$variant/6_final.spef"]
command = "make power-ratios"
says    = "POWER MISS"
