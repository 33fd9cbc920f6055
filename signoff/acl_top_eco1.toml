# ----------------------------------------------------------------------------
# acl_top_eco1.toml    Sign-off of the top after functional change 1
# ----------------------------------------------------------------------------

include = "signoff/acl_top_eco1.limits.toml"
design  = "designs/acl_top_eco1.json"

# ============================================================================
# Implementation
# ============================================================================

[files]
synth = "build/acl_top_eco1/synth/results/asap7/acl_top/base/1_2_yosys.v"
odb   = "build/acl_top_eco1/flow/results/asap7/acl_top/base/6_final.odb"
gds   = "build/acl_top_eco1/flow/results/asap7/acl_top/base/6_final.gds"

# ============================================================================
# The released layout
# ============================================================================

# The change is an ECO on the released top's routed database. Its new cells
# stand where fillers stood, and its new flops join existing clock leaves.
[frozen]
start  = "build/acl_top/results/asap7/acl_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "u_status.event_seen[6]$_SDFF_PN0_", "u_status.counter[192]$_SDFF_PN0_", "u_status.counter[193]$_SDFF_PN0_", "u_status.counter[194]$_SDFF_PN0_",
    "u_status.counter[195]$_SDFF_PN0_", "u_status.counter[196]$_SDFF_PN0_", "u_status.counter[197]$_SDFF_PN0_", "u_status.counter[198]$_SDFF_PN0_",
    "u_status.counter[199]$_SDFF_PN0_", "u_status.counter[200]$_SDFF_PN0_", "u_status.counter[201]$_SDFF_PN0_", "u_status.counter[202]$_SDFF_PN0_",
    "u_status.counter[203]$_SDFF_PN0_", "u_status.counter[204]$_SDFF_PN0_", "u_status.counter[205]$_SDFF_PN0_", "u_status.counter[206]$_SDFF_PN0_",
    "u_status.counter[207]$_SDFF_PN0_", "u_status.counter[208]$_SDFF_PN0_", "u_status.counter[209]$_SDFF_PN0_", "u_status.counter[210]$_SDFF_PN0_",
    "u_status.counter[211]$_SDFF_PN0_", "u_status.counter[212]$_SDFF_PN0_", "u_status.counter[213]$_SDFF_PN0_", "u_status.counter[214]$_SDFF_PN0_",
    "u_status.counter[215]$_SDFF_PN0_", "u_status.counter[216]$_SDFF_PN0_", "u_status.counter[217]$_SDFF_PN0_", "u_status.counter[218]$_SDFF_PN0_",
    "u_status.counter[219]$_SDFF_PN0_", "u_status.counter[220]$_SDFF_PN0_", "u_status.counter[221]$_SDFF_PN0_", "u_status.counter[222]$_SDFF_PN0_",
    "u_status.counter[223]$_SDFF_PN0_", "u_status.snapshot[192]$_DFF_P_", "u_status.snapshot[193]$_DFF_P_", "u_status.snapshot[194]$_DFF_P_",
    "u_status.snapshot[195]$_DFF_P_", "u_status.snapshot[196]$_DFF_P_", "u_status.snapshot[197]$_DFF_P_", "u_status.snapshot[198]$_DFF_P_",
    "u_status.snapshot[199]$_DFF_P_", "u_status.snapshot[200]$_DFF_P_", "u_status.snapshot[201]$_DFF_P_", "u_status.snapshot[202]$_DFF_P_",
    "u_status.snapshot[203]$_DFF_P_", "u_status.snapshot[204]$_DFF_P_", "u_status.snapshot[205]$_DFF_P_", "u_status.snapshot[206]$_DFF_P_",
    "u_status.snapshot[207]$_DFF_P_", "u_status.snapshot[208]$_DFF_P_", "u_status.snapshot[209]$_DFF_P_", "u_status.snapshot[210]$_DFF_P_",
    "u_status.snapshot[211]$_DFF_P_", "u_status.snapshot[212]$_DFF_P_", "u_status.snapshot[213]$_DFF_P_", "u_status.snapshot[214]$_DFF_P_",
    "u_status.snapshot[215]$_DFF_P_", "u_status.snapshot[216]$_DFF_P_", "u_status.snapshot[217]$_DFF_P_", "u_status.snapshot[218]$_DFF_P_",
    "u_status.snapshot[219]$_DFF_P_", "u_status.snapshot[220]$_DFF_P_", "u_status.snapshot[221]$_DFF_P_", "u_status.snapshot[222]$_DFF_P_",
    "u_status.snapshot[223]$_DFF_P_", "u_ring.shadow[6][0]$_DFF_P_", "u_ring.shadow[6][1]$_DFF_P_", "u_ring.shadow[6][2]$_DFF_P_",
    "u_ring.shadow[6][3]$_DFF_P_", "u_ring.shadow[6][4]$_DFF_P_", "u_ring.shadow[6][5]$_DFF_P_", "u_ring.shadow[6][6]$_DFF_P_",
    "u_ring.shadow[6][7]$_DFF_P_", "u_ring.shadow[6][8]$_DFF_P_", "u_ring.shadow[6][9]$_DFF_P_", "u_ring.shadow[6][10]$_DFF_P_",
    "u_ring.shadow[6][11]$_DFF_P_", "u_ring.shadow[6][12]$_DFF_P_", "u_ring.shadow[6][13]$_DFF_P_", "u_ring.shadow[6][14]$_DFF_P_",
    "u_ring.shadow[6][15]$_DFF_P_", "u_ring.shadow[6][16]$_DFF_P_", "u_ring.shadow[6][17]$_DFF_P_", "u_ring.shadow[6][18]$_DFF_P_",
    "u_ring.shadow[6][19]$_DFF_P_", "u_ring.shadow[6][20]$_DFF_P_", "u_ring.shadow[6][21]$_DFF_P_", "u_ring.shadow[6][22]$_DFF_P_",
    "u_ring.shadow[6][23]$_DFF_P_", "u_ring.shadow[6][24]$_DFF_P_", "u_ring.shadow[6][25]$_DFF_P_", "u_ring.shadow[6][26]$_DFF_P_",
    "u_ring.shadow[6][27]$_DFF_P_", "u_ring.shadow[6][28]$_DFF_P_", "u_ring.shadow[6][29]$_DFF_P_", "u_ring.shadow[6][30]$_DFF_P_",
    "u_ring.shadow[6][31]$_DFF_P_",
]
reason = "the change's 97 flops (the drop event, counter 6, its snapshot and its shadow) are added as sinks of existing clock leaves"

[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500

[[mode]]
name = "func"
sdc  = ["flow/acl_top/acl_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/acl_top/acl_top.sdc"]

# ============================================================================
# Mutants
# ============================================================================

# Functional change 1 alters acl_ingress, acl_status and acl_top, and acl_ring
# through the counter count. Every other unit is as released and stays as
# written, so that the draw falls in the changed units.
[[mutants.keep]]
module = "acl_part"
reason = "the hardened partition, with every unit inside it, unchanged since release 1.0"

[[mutants.keep]]
module = "acl_sram_256x32"
reason = "descriptor memory wrapper, unchanged since release 1.0"

[[mutants.keep]]
module = "acl_sram_2048x39"
reason = "action memory wrapper, unchanged since release 1.0"

[[mutants.keep]]
module = "acl_descriptor"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "acl_dispatch"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "acl_reorder"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "acl_result"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "acl_config"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "acl_sync"
reason = "synchronizer cell, unchanged since release 1.0"

[[mutants.keep]]
module = "acl_reset_sync"
reason = "reset synchronizer, unchanged since release 1.0"

[[mutants.keep]]
module = "acl_clock_gate"
reason = "clock gate cell, unchanged since release 1.0"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Configuration ring (ring_clk, 10 ns) and core (clk) meet only through two
# request and acknowledge handshakes. Each side holds its data from before
# its request until the other side's acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.write_request", "u_config.write_ack", "u_ring.status_request", "u_status.status_ack"]
reason = "four-phase handshake levels of the ring writes and status reads, two flops on the receiving side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_word[*].g_data.value", "u_ring.write_address", "u_ring.write_command"]
to     = ["u_config.target_data", "u_config.target_address", "u_config.command"]
reason = "the ring holds a write's command, address and data from before its request until the acknowledge; the core takes them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status.snapshot"]
to     = ["u_ring.shadow"]
reason = "the core holds the snapshot from its acknowledge until the ring drops the request; the ring takes it through a clock gate enabled by the synchronized acknowledge"

# Resets assert asynchronously and release through two flops in each domain
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.released"]
modes  = ["func"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta", "u_ring_reset_sync.released"]
modes  = ["func"]
reason = "ring reset synchronizer"

# ============================================================================
# Macros
# ============================================================================

# The hardened partition, placed four times
[[macro]]
name = "acl_part"
lef  = "build/acl_part/views/acl_part.lef"
gds  = "build/acl_part/results/asap7/acl_part/base/6_final.gds"
lib  = { slow = "build/acl_part/views/acl_part_slow.lib", typical = "build/acl_part/views/acl_part_typical.lib", fast = "build/acl_part/views/acl_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_2048x39"

# The committed pin order (doc/handoff, written by flow/handoff) equals the
# one that make handoff writes from the final database. Seen to fail with
# one pin's name misspelt in the committed copy.
[[rebuilt]]
committed = "doc/handoff/acl_top_pins.tsv"
built     = "build/handoff/pins/acl_top_pins.tsv"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement"

# Feed points of the assumed bump array on M9, one line a strap under a bump
[power]
# Generated by flow/acl_top/bumps.py 297.81 304.02
sources.VDD = [
    ["M9", 22.50, 17.0], ["M9", 22.50, 21.0], ["M9", 22.50, 25.0], ["M9", 22.50, 29.0], ["M9", 22.50, 33.0],
    ["M9", 28.75, 17.0], ["M9", 28.75, 21.0], ["M9", 28.75, 25.0], ["M9", 28.75, 29.0], ["M9", 28.75, 33.0],
    ["M9", 22.50, 117.0], ["M9", 22.50, 121.0], ["M9", 22.50, 125.0], ["M9", 22.50, 129.0], ["M9", 22.50, 133.0],
    ["M9", 28.75, 117.0], ["M9", 28.75, 121.0], ["M9", 28.75, 125.0], ["M9", 28.75, 129.0], ["M9", 28.75, 133.0],
    ["M9", 22.50, 217.0], ["M9", 22.50, 221.0], ["M9", 22.50, 225.0], ["M9", 22.50, 229.0], ["M9", 22.50, 233.0],
    ["M9", 28.75, 217.0], ["M9", 28.75, 221.0], ["M9", 28.75, 225.0], ["M9", 28.75, 229.0], ["M9", 28.75, 233.0],
    ["M9", 72.50, 67.0], ["M9", 72.50, 71.0], ["M9", 72.50, 75.0], ["M9", 72.50, 79.0], ["M9", 72.50, 83.0],
    ["M9", 78.75, 67.0], ["M9", 78.75, 71.0], ["M9", 78.75, 75.0], ["M9", 78.75, 79.0], ["M9", 78.75, 83.0],
    ["M9", 72.50, 167.0], ["M9", 72.50, 171.0], ["M9", 72.50, 175.0], ["M9", 72.50, 179.0], ["M9", 72.50, 183.0],
    ["M9", 78.75, 167.0], ["M9", 78.75, 171.0], ["M9", 78.75, 175.0], ["M9", 78.75, 179.0], ["M9", 78.75, 183.0],
    ["M9", 72.50, 267.0], ["M9", 72.50, 271.0], ["M9", 72.50, 275.0], ["M9", 72.50, 279.0], ["M9", 72.50, 283.0],
    ["M9", 78.75, 267.0], ["M9", 78.75, 271.0], ["M9", 78.75, 275.0], ["M9", 78.75, 279.0], ["M9", 78.75, 283.0],
    ["M9", 122.50, 17.0], ["M9", 122.50, 21.0], ["M9", 122.50, 25.0], ["M9", 122.50, 29.0], ["M9", 122.50, 33.0],
    ["M9", 128.75, 17.0], ["M9", 128.75, 21.0], ["M9", 128.75, 25.0], ["M9", 128.75, 29.0], ["M9", 128.75, 33.0],
    ["M9", 122.50, 117.0], ["M9", 122.50, 121.0], ["M9", 122.50, 125.0], ["M9", 122.50, 129.0], ["M9", 122.50, 133.0],
    ["M9", 128.75, 117.0], ["M9", 128.75, 121.0], ["M9", 128.75, 125.0], ["M9", 128.75, 129.0], ["M9", 128.75, 133.0],
    ["M9", 122.50, 217.0], ["M9", 122.50, 221.0], ["M9", 122.50, 225.0], ["M9", 122.50, 229.0], ["M9", 122.50, 233.0],
    ["M9", 128.75, 217.0], ["M9", 128.75, 221.0], ["M9", 128.75, 225.0], ["M9", 128.75, 229.0], ["M9", 128.75, 233.0],
    ["M9", 172.50, 67.0], ["M9", 172.50, 71.0], ["M9", 172.50, 75.0], ["M9", 172.50, 79.0], ["M9", 172.50, 83.0],
    ["M9", 178.75, 67.0], ["M9", 178.75, 71.0], ["M9", 178.75, 75.0], ["M9", 178.75, 79.0], ["M9", 178.75, 83.0],
    ["M9", 172.50, 167.0], ["M9", 172.50, 171.0], ["M9", 172.50, 175.0], ["M9", 172.50, 179.0], ["M9", 172.50, 183.0],
    ["M9", 178.75, 167.0], ["M9", 178.75, 171.0], ["M9", 178.75, 175.0], ["M9", 178.75, 179.0], ["M9", 178.75, 183.0],
    ["M9", 172.50, 267.0], ["M9", 172.50, 271.0], ["M9", 172.50, 275.0], ["M9", 172.50, 279.0], ["M9", 172.50, 283.0],
    ["M9", 178.75, 267.0], ["M9", 178.75, 271.0], ["M9", 178.75, 275.0], ["M9", 178.75, 279.0], ["M9", 178.75, 283.0],
    ["M9", 222.50, 17.0], ["M9", 222.50, 21.0], ["M9", 222.50, 25.0], ["M9", 222.50, 29.0], ["M9", 222.50, 33.0],
    ["M9", 228.75, 17.0], ["M9", 228.75, 21.0], ["M9", 228.75, 25.0], ["M9", 228.75, 29.0], ["M9", 228.75, 33.0],
    ["M9", 222.50, 117.0], ["M9", 222.50, 121.0], ["M9", 222.50, 125.0], ["M9", 222.50, 129.0], ["M9", 222.50, 133.0],
    ["M9", 228.75, 117.0], ["M9", 228.75, 121.0], ["M9", 228.75, 125.0], ["M9", 228.75, 129.0], ["M9", 228.75, 133.0],
    ["M9", 222.50, 217.0], ["M9", 222.50, 221.0], ["M9", 222.50, 225.0], ["M9", 222.50, 229.0], ["M9", 222.50, 233.0],
    ["M9", 228.75, 217.0], ["M9", 228.75, 221.0], ["M9", 228.75, 225.0], ["M9", 228.75, 229.0], ["M9", 228.75, 233.0],
    ["M9", 272.50, 67.0], ["M9", 272.50, 71.0], ["M9", 272.50, 75.0], ["M9", 272.50, 79.0], ["M9", 272.50, 83.0],
    ["M9", 278.75, 67.0], ["M9", 278.75, 71.0], ["M9", 278.75, 75.0], ["M9", 278.75, 79.0], ["M9", 278.75, 83.0],
    ["M9", 272.50, 167.0], ["M9", 272.50, 171.0], ["M9", 272.50, 175.0], ["M9", 272.50, 179.0], ["M9", 272.50, 183.0],
    ["M9", 278.75, 167.0], ["M9", 278.75, 171.0], ["M9", 278.75, 175.0], ["M9", 278.75, 179.0], ["M9", 278.75, 183.0],
    ["M9", 272.50, 267.0], ["M9", 272.50, 271.0], ["M9", 272.50, 275.0], ["M9", 272.50, 279.0], ["M9", 272.50, 283.0],
    ["M9", 278.75, 267.0], ["M9", 278.75, 271.0], ["M9", 278.75, 275.0], ["M9", 278.75, 279.0], ["M9", 278.75, 283.0],
]
sources.VSS = [
    ["M9", 19.25, 67.0], ["M9", 19.25, 71.0], ["M9", 19.25, 75.0], ["M9", 19.25, 79.0], ["M9", 19.25, 83.0],
    ["M9", 25.50, 67.0], ["M9", 25.50, 71.0], ["M9", 25.50, 75.0], ["M9", 25.50, 79.0], ["M9", 25.50, 83.0],
    ["M9", 31.75, 67.0], ["M9", 31.75, 71.0], ["M9", 31.75, 75.0], ["M9", 31.75, 79.0], ["M9", 31.75, 83.0],
    ["M9", 19.25, 167.0], ["M9", 19.25, 171.0], ["M9", 19.25, 175.0], ["M9", 19.25, 179.0], ["M9", 19.25, 183.0],
    ["M9", 25.50, 167.0], ["M9", 25.50, 171.0], ["M9", 25.50, 175.0], ["M9", 25.50, 179.0], ["M9", 25.50, 183.0],
    ["M9", 31.75, 167.0], ["M9", 31.75, 171.0], ["M9", 31.75, 175.0], ["M9", 31.75, 179.0], ["M9", 31.75, 183.0],
    ["M9", 19.25, 267.0], ["M9", 19.25, 271.0], ["M9", 19.25, 275.0], ["M9", 19.25, 279.0], ["M9", 19.25, 283.0],
    ["M9", 25.50, 267.0], ["M9", 25.50, 271.0], ["M9", 25.50, 275.0], ["M9", 25.50, 279.0], ["M9", 25.50, 283.0],
    ["M9", 31.75, 267.0], ["M9", 31.75, 271.0], ["M9", 31.75, 275.0], ["M9", 31.75, 279.0], ["M9", 31.75, 283.0],
    ["M9", 69.25, 17.0], ["M9", 69.25, 21.0], ["M9", 69.25, 25.0], ["M9", 69.25, 29.0], ["M9", 69.25, 33.0],
    ["M9", 75.50, 17.0], ["M9", 75.50, 21.0], ["M9", 75.50, 25.0], ["M9", 75.50, 29.0], ["M9", 75.50, 33.0],
    ["M9", 81.75, 17.0], ["M9", 81.75, 21.0], ["M9", 81.75, 25.0], ["M9", 81.75, 29.0], ["M9", 81.75, 33.0],
    ["M9", 69.25, 117.0], ["M9", 69.25, 121.0], ["M9", 69.25, 125.0], ["M9", 69.25, 129.0], ["M9", 69.25, 133.0],
    ["M9", 75.50, 117.0], ["M9", 75.50, 121.0], ["M9", 75.50, 125.0], ["M9", 75.50, 129.0], ["M9", 75.50, 133.0],
    ["M9", 81.75, 117.0], ["M9", 81.75, 121.0], ["M9", 81.75, 125.0], ["M9", 81.75, 129.0], ["M9", 81.75, 133.0],
    ["M9", 69.25, 217.0], ["M9", 69.25, 221.0], ["M9", 69.25, 225.0], ["M9", 69.25, 229.0], ["M9", 69.25, 233.0],
    ["M9", 75.50, 217.0], ["M9", 75.50, 221.0], ["M9", 75.50, 225.0], ["M9", 75.50, 229.0], ["M9", 75.50, 233.0],
    ["M9", 81.75, 217.0], ["M9", 81.75, 221.0], ["M9", 81.75, 225.0], ["M9", 81.75, 229.0], ["M9", 81.75, 233.0],
    ["M9", 119.25, 67.0], ["M9", 119.25, 71.0], ["M9", 119.25, 75.0], ["M9", 119.25, 79.0], ["M9", 119.25, 83.0],
    ["M9", 125.50, 67.0], ["M9", 125.50, 71.0], ["M9", 125.50, 75.0], ["M9", 125.50, 79.0], ["M9", 125.50, 83.0],
    ["M9", 131.75, 67.0], ["M9", 131.75, 71.0], ["M9", 131.75, 75.0], ["M9", 131.75, 79.0], ["M9", 131.75, 83.0],
    ["M9", 119.25, 167.0], ["M9", 119.25, 171.0], ["M9", 119.25, 175.0], ["M9", 119.25, 179.0], ["M9", 119.25, 183.0],
    ["M9", 125.50, 167.0], ["M9", 125.50, 171.0], ["M9", 125.50, 175.0], ["M9", 125.50, 179.0], ["M9", 125.50, 183.0],
    ["M9", 131.75, 167.0], ["M9", 131.75, 171.0], ["M9", 131.75, 175.0], ["M9", 131.75, 179.0], ["M9", 131.75, 183.0],
    ["M9", 119.25, 267.0], ["M9", 119.25, 271.0], ["M9", 119.25, 275.0], ["M9", 119.25, 279.0], ["M9", 119.25, 283.0],
    ["M9", 125.50, 267.0], ["M9", 125.50, 271.0], ["M9", 125.50, 275.0], ["M9", 125.50, 279.0], ["M9", 125.50, 283.0],
    ["M9", 131.75, 267.0], ["M9", 131.75, 271.0], ["M9", 131.75, 275.0], ["M9", 131.75, 279.0], ["M9", 131.75, 283.0],
    ["M9", 169.25, 17.0], ["M9", 169.25, 21.0], ["M9", 169.25, 25.0], ["M9", 169.25, 29.0], ["M9", 169.25, 33.0],
    ["M9", 175.50, 17.0], ["M9", 175.50, 21.0], ["M9", 175.50, 25.0], ["M9", 175.50, 29.0], ["M9", 175.50, 33.0],
    ["M9", 181.75, 17.0], ["M9", 181.75, 21.0], ["M9", 181.75, 25.0], ["M9", 181.75, 29.0], ["M9", 181.75, 33.0],
    ["M9", 169.25, 117.0], ["M9", 169.25, 121.0], ["M9", 169.25, 125.0], ["M9", 169.25, 129.0], ["M9", 169.25, 133.0],
    ["M9", 175.50, 117.0], ["M9", 175.50, 121.0], ["M9", 175.50, 125.0], ["M9", 175.50, 129.0], ["M9", 175.50, 133.0],
    ["M9", 181.75, 117.0], ["M9", 181.75, 121.0], ["M9", 181.75, 125.0], ["M9", 181.75, 129.0], ["M9", 181.75, 133.0],
    ["M9", 169.25, 217.0], ["M9", 169.25, 221.0], ["M9", 169.25, 225.0], ["M9", 169.25, 229.0], ["M9", 169.25, 233.0],
    ["M9", 175.50, 217.0], ["M9", 175.50, 221.0], ["M9", 175.50, 225.0], ["M9", 175.50, 229.0], ["M9", 175.50, 233.0],
    ["M9", 181.75, 217.0], ["M9", 181.75, 221.0], ["M9", 181.75, 225.0], ["M9", 181.75, 229.0], ["M9", 181.75, 233.0],
    ["M9", 219.25, 67.0], ["M9", 219.25, 71.0], ["M9", 219.25, 75.0], ["M9", 219.25, 79.0], ["M9", 219.25, 83.0],
    ["M9", 225.50, 67.0], ["M9", 225.50, 71.0], ["M9", 225.50, 75.0], ["M9", 225.50, 79.0], ["M9", 225.50, 83.0],
    ["M9", 231.75, 67.0], ["M9", 231.75, 71.0], ["M9", 231.75, 75.0], ["M9", 231.75, 79.0], ["M9", 231.75, 83.0],
    ["M9", 219.25, 167.0], ["M9", 219.25, 171.0], ["M9", 219.25, 175.0], ["M9", 219.25, 179.0], ["M9", 219.25, 183.0],
    ["M9", 225.50, 167.0], ["M9", 225.50, 171.0], ["M9", 225.50, 175.0], ["M9", 225.50, 179.0], ["M9", 225.50, 183.0],
    ["M9", 231.75, 167.0], ["M9", 231.75, 171.0], ["M9", 231.75, 175.0], ["M9", 231.75, 179.0], ["M9", 231.75, 183.0],
    ["M9", 219.25, 267.0], ["M9", 219.25, 271.0], ["M9", 219.25, 275.0], ["M9", 219.25, 279.0], ["M9", 219.25, 283.0],
    ["M9", 225.50, 267.0], ["M9", 225.50, 271.0], ["M9", 225.50, 275.0], ["M9", 225.50, 279.0], ["M9", 225.50, 283.0],
    ["M9", 231.75, 267.0], ["M9", 231.75, 271.0], ["M9", 231.75, 275.0], ["M9", 231.75, 279.0], ["M9", 231.75, 283.0],
    ["M9", 269.25, 17.0], ["M9", 269.25, 21.0], ["M9", 269.25, 25.0], ["M9", 269.25, 29.0], ["M9", 269.25, 33.0],
    ["M9", 275.50, 17.0], ["M9", 275.50, 21.0], ["M9", 275.50, 25.0], ["M9", 275.50, 29.0], ["M9", 275.50, 33.0],
    ["M9", 281.75, 17.0], ["M9", 281.75, 21.0], ["M9", 281.75, 25.0], ["M9", 281.75, 29.0], ["M9", 281.75, 33.0],
    ["M9", 269.25, 117.0], ["M9", 269.25, 121.0], ["M9", 269.25, 125.0], ["M9", 269.25, 129.0], ["M9", 269.25, 133.0],
    ["M9", 275.50, 117.0], ["M9", 275.50, 121.0], ["M9", 275.50, 125.0], ["M9", 275.50, 129.0], ["M9", 275.50, 133.0],
    ["M9", 281.75, 117.0], ["M9", 281.75, 121.0], ["M9", 281.75, 125.0], ["M9", 281.75, 129.0], ["M9", 281.75, 133.0],
    ["M9", 269.25, 217.0], ["M9", 269.25, 221.0], ["M9", 269.25, 225.0], ["M9", 269.25, 229.0], ["M9", 269.25, 233.0],
    ["M9", 275.50, 217.0], ["M9", 275.50, 221.0], ["M9", 275.50, 225.0], ["M9", 275.50, 229.0], ["M9", 275.50, 233.0],
    ["M9", 281.75, 217.0], ["M9", 281.75, 221.0], ["M9", 281.75, 225.0], ["M9", 281.75, 229.0], ["M9", 281.75, 233.0],
]
