[[mode]]
name = "func"
sdc = ["constraints/lanciano_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanciano_ddc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_acq_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_acq_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and the reset copies, so the tester drives every reset pin from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_clk.stage2", "u_reset_acq.stage2"]
reason = "each side of the two FIFOs takes a copy of the other domain's synchronized reset through a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_packet_fifo.write_gray*", "u_link.u_packet_fifo.read_gray*", "u_link.u_segment_fifo.write_gray*", "u_link.u_segment_fifo.read_gray*", "u_link.u_packet_fifo.read_pointer[3]", "u_link.u_segment_fifo.write_pointer[4]"]
stages = 4
reason = "Gray-coded FIFO pointers, through four flops so that a reset copy always blocks a side before a pointer moved by the other side's reset arrives. A Gray code's top bit equals the binary pointer's, and synthesis keeps the two as one flop under either name: the packet FIFO's read side keeps read_pointer[3] and the segment FIFO's write side write_pointer[4]"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_segment_port.trailer_gray*"]
stages = 4
reason = "Gray count of segment trailers sent on seg_axis, taken to clk to tell whether a reset of clk_acq cut a segment, through four flops so that link_up falls before a count cleared by that reset arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_packet_fifo.read_active"]
reason = "the clk side of the packet FIFO is out of reset, taken to clk_acq to release pkt_axis_tready"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_packet_fifo.*", "u_link.u_segment_fifo.*"]
reason = "FIFO words are written in one domain and read in the other only behind the synchronized Gray pointers"

# setup margin at slow
# Power recovery must leave the margin that ECO B's critical path needs.
[[goal]]
figure = "setup_slack_ns"
min = 0.10
