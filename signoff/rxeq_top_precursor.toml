include = ["signoff/rxeq_top.limits.toml", "flow/rxeq_top/bump_sources.toml"]
design = "designs/rxeq_top_precursor.json"
patience = 4

# Clock recovery ECO of release 1.2 (section Clock recovery ECO of the
# specification): release 1.1's top database, unchanged, with the patched
# tile's views and layout (flow variant precursor)
[vars]
variant = "precursor"
stage = "6_final"

[files]
synth = "build/rxeq_top/results/asap7/rxeq_top/base/1_2_yosys.v"
odb = "build/precursor/rxeq_top/results/asap7/rxeq_top/$variant/$stage.odb"
gds = "build/precursor/rxeq_top/results/asap7/rxeq_top/$variant/6_final.gds"

# The layout can't be compared with itself, so the start is the released
# top's final netlist, which release 1.1 kept, and no cell may be added or
# removed.
[frozen]
start = "build/rxeq_top/results/asap7/rxeq_top/eco/6_final.v"
keep = ["ports", "netlist", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top_shift.sdc"]

# the project's own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram_256x128.v"]

# the patched lane tile, from its own ECO and sign-off run
[[macro]]
name = "rxeq_lane"
lef = "build/precursor/views/rxeq_lane.lef"
gds = "build/precursor/rxeq_lane/results/asap7/rxeq_lane/precursor/6_final.gds"
lib = { slow = "build/precursor/views/rxeq_lane_slow.lib", typical = "build/precursor/views/rxeq_lane_typical.lib", fast = "build/precursor/views/rxeq_lane_fast.lib" }
report = "build/signoff/rxeq_lane_precursor/report.json"

# every port: a mid-size buffer drives it, and an output drives one
# receiving buffer and about 20 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings
# The top's own core logic takes rst_core_n through its synchronizer.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.release_n"]
reason = "core reset into the top's core-clock synchronizer, which asserts at once and releases on the clock"

# The tiles take both resets on pins and synchronize them inside, where the
# tile's own sign-off judges the synchronizers. The top only passes them on.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_lane*_n", "rst_core_n"]
to = ["u_lane*.rst_lane_n", "u_lane*.rst_core_n"]
reason = "each tile's lane and core resets go straight to its pins, behind which the tile's own reset synchronizers assert at once and release on their clocks"

# scan
# The flow swaps the flip-flops for scan flops and stitches the chains after
# synthesis. The RTL passes the tiles' lane chains to their ports and ties
# each tile's core chain input low, and the layout joins the core chains
# through the tiles and the top's own flip-flops. With scan_en at 0 a tile's
# scan_in[4] reaches only scan inputs that its flip-flops do not select, so
# it is held at the RTL's 0 here and proved at the tile's level.
[[inserted]]
hold = { scan_en = 0, "rxeq_lane/scan_in[4]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the core chains through the tiles are added by the flow's own scripts after synthesis"

# the ECO's own targets (section Clock recovery ECO of the specification)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
