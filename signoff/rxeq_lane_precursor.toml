include = "signoff/rxeq_lane.limits.toml"
design = "designs/rxeq_lane_precursor.json"

# Clock recovery ECO of release 1.2 (section Clock recovery ECO of the
# specification): release 1.1's routed tile with the cones of the patched
# thresholds and LMS sums, and a select of the routed error and phase
# compares before each error bit, after the release's repair round (flow
# variant precursor)
[vars]
variant = "precursor"
stage = "6_final"

[files]
synth = "build/precursor/rxeq_lane_synth.v"
odb = "build/precursor/rxeq_lane/results/asap7/rxeq_lane/$variant/$stage.odb"
gds = "build/precursor/rxeq_lane/results/asap7/rxeq_lane/$variant/6_final.gds"

# The start is the routed tile of release 1.1. The changed registers keep
# their cells, places and names and take new cones, registers that the
# patched synthesis holds once (threshold bits of equal value) are merged or
# split, and the dead gates of the old cones are removed.
[frozen]
start = "build/linkfix/rxeq_lane/results/asap7/rxeq_lane/linkfix/6_final.odb"
keep = ["placement", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["u_thresholds.*", "u_error_slicer.*", "u_lms.*", "place723", "place724", "u_regs._448_", "u_regs._449_", "u_regs._402_", "u_link.u_cancel_sync.meta"]
reason = "the precursor ECO changes only the thresholds (u_thresholds), the error slicer (u_error_slicer) and the LMS sums (u_lms): the error thresholds that take h1 twice, the threshold copies whose register was merged, the select of the error and phase compares before each error bit, the LMS word sums without the last symbol, new registers in the lane clock's scan chain, and the dead gates of the old cones; place723 and place724 are the placement buffers that fed two threshold copies from registers that the patched synthesis merges, dead once the copies read the merged register; u_regs._448_, u_regs._449_ and u_regs._402_ are inverters of LMS step and coefficient-write bits, which now also drive the new LMS logic, upsized by the release's repair round and legalized beside their places; u_link.u_cancel_sync.meta keeps its function and place, and its scan input now comes from the new LMS register u_lms.g_coefficient[0].accumulator[0], which joined the lane chain just before it"

# the ECO's own targets, a quarter above the figures of the first trial of
# this form whose edit is functionally right (signoff run of commit 7fd958b:
# 1,256 cells added, 849 removed, 2,848 nets routed again; run Precursor ECO
# of the tile); the earlier trials of this form cut cones wrongly
[[goal]]
figure = "cells_added"
max = 1570

[[goal]]
figure = "cells_removed"
max = 1061

[[goal]]
figure = "nets_rerouted"
max = 3560

[[mode]]
name = "func"
sdc = ["constraints/rxeq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_lane_shift.sdc"]

# Port budgets of the tile (Tile port budgets in the specification), the
# same in both modes. The lane ports count from the tile's clk_lane pin;
# their output figures hold the top's budget, its data path and the latest
# clock arrival at the pin.
[[timing.port]]
name = "phy_data"
modes = ["func", "shift"]
against = "pin"
input_ns = [-0.020, 0.400]

[[timing.port]]
name = "phy_mon"
modes = ["func", "shift"]
against = "pin"
input_ns = [-0.020, 0.400]

[[timing.port]]
name = "phy_*phase"
modes = ["func", "shift"]
against = "pin"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_*"
modes = ["func", "shift"]
against = "pin"
output_ns = [0.0, 0.510]

# link and eye ports: half the core period from the mean clock arrival
[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.931]
output_ns = [0.0, 0.931]

[[timing.port]]
name = "eye_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.931]
output_ns = [0.0, 0.931]

# Scan chains in function take their clock's port budgets: the core chain
# the link's from the mean arrival, the lane chains the sample ports' from
# the pin. In shift the tester gives each chain 2 ns.
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
against = "mean"
input_ns = [0.0, 0.931]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
against = "mean"
output_ns = [0.0, 0.931]

[[timing.port]]
name = "scan_*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in[4]"
modes = ["shift"]
against = "mean"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["shift"]
against = "mean"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
against = "pin"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port: a mid-size buffer drives it, and an output drives one top
# buffer and about 8 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# structure
[[allow]]
what = "unread_input"
names = ["link_req_wdata[16]", "link_req_wdata[17]", "link_req_wdata[18]", "link_req_wdata[19]",
         "link_req_wdata[20]", "link_req_wdata[21]", "link_req_wdata[22]", "link_req_wdata[23]",
         "link_req_wdata[24]", "link_req_wdata[25]", "link_req_wdata[26]", "link_req_wdata[27]",
         "link_req_wdata[28]", "link_req_wdata[29]", "link_req_wdata[30]", "link_req_wdata[31]"]
reason = "no writable tile register is wider than 16 bits; the link carries the 32-bit words of the management stream"

# crossings
# Each raw reset reaches only its reset synchronizers, which assert at once
# and release on their own clock.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_lane_n"]
to = ["u_lane_reset.release_n", "u_link.u_lane_reset_sync.release_n"]
reason = "lane reset into the lane-clock synchronizer and the core-clock copy that reports a lane in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.release_n"]
reason = "core reset into its core-clock synchronizer"

# The link's handshakes are level signals, each through a two-flop
# synchronizer on the receiving clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_link.request", "u_link.cancel", "u_link.flush_acknowledge", "u_link.result_acknowledge",
        "u_link.acknowledge", "u_link.refuse", "u_link.noted", "u_link.echo", "u_link.episode",
        "u_link.result_request", "u_link.result_flush"]
gated_by = ["u_link.cancel", "u_link.refuse"]
reason = "request, cancel and result handshakes of the register link, the lane's round state and the round number each way (episode, echo), one level each; the core acts on echo only when it has seen the same lane state at two edges in a row, so its skew against noted is covered; the link reset of each side clears its own receiving synchronizer (request by refuse, acknowledge by cancel), so that no level from before the reset is taken for a new one"

# Held data is stable from before its handshake is raised until the other
# side has acknowledged it, and is read only under the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_link.access_addr", "u_link.access_wdata", "u_link.access_write"]
reason = "access held in the core clock; the lane reads it only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_link.response_hold_rdata", "u_link.response_hold_error"]
reason = "answer held in the lane clock; the core takes it only once its acknowledge synchronizer shows the answer"

[[crossing]]
scheme = "qualified"
from = ["u_link.result_hold_phase", "u_link.result_hold_offset", "u_link.result_hold_count"]
reason = "eye result held in the lane clock; the core loads it only once its result-request synchronizer shows it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan: the flow swaps the flip-flops for SDFH scan flops and stitches the chains after synthesis, so the scan outputs that the RTL ties low are rewired"
