# ----------------------------------------------------------------------------
# magway_ilf.block.toml    Sign-off settings shared by every release
# ----------------------------------------------------------------------------

include  = "signoff/magway_ilf.limits.toml"
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/magway_ilf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/magway_ilf.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# With scan_en low the scan ports carry no data, so mode func gives them a
# budget of 300 ps that keeps their paths timed without binding the chain ends
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

# The east beat has room for six lanes; this build has three
[[allow]]
what   = "constant_output"
names  = ["pix_out_data[12]", "pix_out_data[13]", "pix_out_data[14]", "pix_out_data[15]",
          "pix_out_data[28]", "pix_out_data[29]", "pix_out_data[30]", "pix_out_data[31]",
          "pix_out_data[44]", "pix_out_data[45]", "pix_out_data[46]", "pix_out_data[47]",
          "pix_out_data[48]", "pix_out_data[49]", "pix_out_data[50]", "pix_out_data[51]",
          "pix_out_data[52]", "pix_out_data[53]", "pix_out_data[54]", "pix_out_data[55]",
          "pix_out_data[56]", "pix_out_data[57]", "pix_out_data[58]", "pix_out_data[59]",
          "pix_out_data[60]", "pix_out_data[61]", "pix_out_data[62]", "pix_out_data[63]",
          "pix_out_data[64]", "pix_out_data[65]", "pix_out_data[66]", "pix_out_data[67]",
          "pix_out_data[68]", "pix_out_data[69]", "pix_out_data[70]", "pix_out_data[71]",
          "pix_out_data[72]", "pix_out_data[73]", "pix_out_data[74]", "pix_out_data[75]",
          "pix_out_data[76]", "pix_out_data[77]", "pix_out_data[78]", "pix_out_data[79]",
          "pix_out_data[80]", "pix_out_data[81]", "pix_out_data[82]", "pix_out_data[83]",
          "pix_out_data[84]", "pix_out_data[85]", "pix_out_data[86]", "pix_out_data[87]",
          "pix_out_data[88]", "pix_out_data[89]", "pix_out_data[90]", "pix_out_data[91]",
          "pix_out_data[92]", "pix_out_data[93]", "pix_out_data[94]", "pix_out_data[95]",
          "pix_out_data[96]", "pix_out_data[99]",
          "pix_out_data[117]", "pix_out_data[118]", "pix_out_data[119]", "pix_out_data[120]",
          "pix_out_data[121]", "pix_out_data[122]", "pix_out_data[123]", "pix_out_data[124]",
          "pix_out_data[125]", "pix_out_data[126]", "pix_out_data[127]"]
reason = "the beat's zero fields, lanes 3 to 5 of a three-lane build, and lane 0's valid bit, which is always set"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word transfers are accepted, htrans bit 1 alone tells a transfer from idle or busy, and burst type and protection are ignored"

[[allow]]
what   = "unread_input"
names  = ["ctu_in_data[54]", "ctu_in_data[55]", "ctu_in_data[56]", "ctu_in_data[57]",
          "ctu_in_data[58]", "ctu_in_data[59]", "ctu_in_data[63]"]
reason = "zero fields of the CTU parameter word"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_rst_sync.first"]
modes  = ["func"]
reason = "the compute reset enters asynchronously and is released through a two-flop chain on clk"

[[crossing]]
scheme = "reset"
from   = ["u_reset.rst"]
modes  = ["func"]
reason = "the compute reset is reported to the register file through a two-flop status synchronizer on hclk"

# With scan_en timed rather than held in mode shift, the capture cycle
# (scan_en low) has the reset paths of mode func
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_rst_sync.first"]
modes  = ["shift"]
reason = "in a capture cycle of mode shift the compute reset enters asynchronously and is released through the same two-flop chain on clk"

[[crossing]]
scheme = "reset"
from   = ["u_reset.rst"]
modes  = ["shift"]
reason = "in a capture cycle of mode shift the compute reset is reported to the register file through the same two-flop status synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.cfg_request", "u_regfile.coef_request", "u_crossing.cfg_answered",
          "u_crossing.coef_answered", "u_crossing.cfg_valid", "u_crossing.idle_status"]
reason = "request and acknowledge levels of the four-phase handshakes and the status levels, one bit each, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.cfg_payload", "u_regfile.coef_payload_data", "u_regfile.coef_payload_address"]
reason = "the payloads are held on hclk from the request until its acknowledge returns, and clk takes them only on the synchronized request's arrival"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.cfg_accepted", "u_crossing.coef_accepted"]
reason = "the accept bits are set on clk with the answer and read on hclk only once the acknowledge has come back through its synchronizer"

# Registers of the RTL that synthesis merged with an equal register or made a
# constant, since they load one value only (with the arrays mapped after proc)
[[retimed]]
registers = ["u_window.u_lane[0].lane.stage5_bit_depth[2]", "u_window.u_lane[0].lane.stage5_bit_depth[1]", "u_window.u_lane[0].lane.stage5_bit_depth[0]", "u_window.u_lane[0].lane.stage4_bit_depth[2]", "u_window.u_lane[0].lane.stage4_bit_depth[1]", "u_window.u_lane[0].lane.stage4_bit_depth[0]", "u_window.u_lane[0].lane.stage3_bit_depth[2]", "u_window.u_lane[0].lane.stage3_bit_depth[1]", "u_window.u_lane[0].lane.stage3_bit_depth[0]", "u_window.u_lane[0].lane.stage2_bit_depth[2]", "u_window.u_lane[0].lane.stage2_bit_depth[1]", "u_window.u_lane[0].lane.stage2_bit_depth[0]", "u_window.u_lane[0].lane.stage1_bit_depth[2]", "u_window.u_lane[0].lane.stage1_bit_depth[1]", "u_window.u_lane[0].lane.stage1_bit_depth[0]", "pix_out_data[96]", "u_window.u_lane[1].lane.stage5_bit_depth[2]", "u_window.u_lane[1].lane.stage5_bit_depth[1]", "u_window.u_lane[1].lane.stage5_bit_depth[0]", "u_window.u_lane[1].lane.stage4_bit_depth[2]", "u_window.u_lane[1].lane.stage4_bit_depth[1]", "u_window.u_lane[1].lane.stage4_bit_depth[0]", "u_window.u_lane[1].lane.stage3_bit_depth[2]", "u_window.u_lane[1].lane.stage3_bit_depth[1]", "u_window.u_lane[1].lane.stage3_bit_depth[0]", "u_window.u_lane[1].lane.stage2_bit_depth[2]", "u_window.u_lane[1].lane.stage2_bit_depth[1]", "u_window.u_lane[1].lane.stage2_bit_depth[0]", "u_window.u_lane[1].lane.stage1_bit_depth[2]", "u_window.u_lane[1].lane.stage1_bit_depth[1]", "u_window.u_lane[1].lane.stage1_bit_depth[0]", "u_classifier.u_cdef.weight_valid[1]", "u_classifier.u_cdef.weight_valid[0]", "u_classifier.u_cdef.weight_first[1]", "u_classifier.u_cdef.weight_first[0]", "u_classifier.u_cdef.line7[9]", "u_classifier.u_cdef.line5[9]", "u_classifier.u_cdef.line4[74]", "u_classifier.u_cdef.line4[86]", "u_classifier.u_cdef.line4[85]", "u_classifier.u_cdef.line0[9]", "u_classifier.u_cdef.line0[8]", "u_classifier.u_cdef.line0[19]", "u_linebuf.u_sao_ahead.neighbor_select[22]", "u_linebuf.u_sao_ahead.neighbor_select[21]", "u_linebuf.u_sao_ahead.neighbor_select[20]", "u_linebuf.u_sao_ahead.neighbor_select[19]", "u_linebuf.u_sao_ahead.neighbor_select[18]", "u_linebuf.u_sao_ahead.neighbor_select[17]", "u_linebuf.u_sao_ahead.neighbor_select[16]", "u_linebuf.u_sao_ahead.record_select[10]", "u_linebuf.u_sao_ahead.record_select[8]", "u_linebuf.u_sao_ahead.record_select[4]", "u_linebuf.u_sao_ahead.record_select[1]", "u_classifier.u_cdef.square_route[0][0]", "u_classifier.u_cdef.square_route[3][0]", "u_classifier.u_cdef.square_first[4]", "u_classifier.u_cdef.square_first[1]", "u_window.u_lane[0].lane.u_mac.g_level[7].rows[103]", "u_window.u_lane[1].lane.stage5_bit_depth[3]", "u_window.u_lane[1].lane.stage5_rounding[1]", "u_window.u_lane[1].lane.stage4_bit_depth[3]", "u_window.u_lane[1].lane.stage4_rounding[1]", "u_window.u_lane[1].lane.stage3_bit_depth[3]", "u_window.u_lane[1].lane.stage3_rounding[1]", "u_window.u_lane[1].lane.stage2_bit_depth[3]", "u_window.u_lane[1].lane.stage2_rounding[1]", "u_window.u_lane[1].lane.stage1_bit_depth[3]", "u_window.u_lane[1].lane.stage1_rounding[1]", "u_window.u_lane[1].lane.stage1_sao", "u_window.u_lane[2].lane.u_mac.g_level[7].rows[103]", "u_window.u_lane[0].lane.stage5_bit_depth[3]", "u_window.u_lane[0].lane.stage4_bit_depth[3]", "u_window.u_lane[0].lane.stage3_bit_depth[3]", "u_window.u_lane[0].lane.stage2_bit_depth[3]", "u_window.u_lane[0].lane.stage1_bit_depth[3]", "u_window.u_lane[0].lane.stage1_sao", "u_window.u_lane[1].lane.u_mac.g_level[7].rows[103]", "u_window.u_lane[2].lane.stage5_bit_depth[3]", "u_window.u_lane[2].lane.stage5_rounding[1]", "u_window.u_lane[2].lane.stage4_bit_depth[3]", "u_window.u_lane[2].lane.stage4_rounding[1]", "u_window.u_lane[2].lane.stage3_bit_depth[3]", "u_window.u_lane[2].lane.stage3_rounding[1]", "u_window.u_lane[2].lane.stage2_bit_depth[3]", "u_window.u_lane[2].lane.stage2_rounding[1]", "u_window.u_lane[2].lane.stage1_bit_depth[3]", "u_window.u_lane[2].lane.stage1_rounding[1]", "u_classifier.u_class.term_subtract", "u_classifier.u_cdef.line7[10]", "u_classifier.u_cdef.line5[10]", "u_classifier.u_cdef.line4[76]", "u_classifier.u_cdef.line4[87]", "u_classifier.u_cdef.line0[10]", "u_classifier.u_cdef.line0[21]", "u_linebuf.writing", "u_linebuf.u_sao_ahead.record_select[15]", "u_linebuf.u_sao_ahead.neighbor_select[23]", "u_linebuf.u_sao_ahead.record_select[11]", "cfg_bit_depth[3]", "cfg_ctu_log2[2]"]
reason = "registers that synthesis merged with equal ones or replaced by the one value they load"

# The lanes' CDEF direction bits address constant tables (magway_tap_weights):
# synthesis merges these registers into the tables' read ports and registers
# the looked-up bits (cdef_primary, g_cdef[*].far) in their place, keeping
# the direction registers only for their other loads
[[retimed]]
registers = ["u_window.lane_slot[0][120]", "u_window.lane_slot[0][121]", "u_window.lane_slot[0][122]", "u_window.lane_slot[1][120]", "u_window.lane_slot[1][121]", "u_window.lane_slot[1][122]", "u_window.lane_slot[2][120]", "u_window.lane_slot[2][121]", "u_window.lane_slot[2][122]"]
reason = "synthesis moves the direction registers forward over the CDEF direction tables"

# Yosys extracts the AHB subordinate's state machine and maps it again with
# its own encoding, on flip-flops without the RTL's name
[[retimed]]
registers = ["u_regfile.state[0]", "u_regfile.state[1]", "u_regfile.state[2]"]
reason = "synthesis re-encodes the AHB state machine"
