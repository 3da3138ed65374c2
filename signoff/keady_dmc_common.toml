[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/keady_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keady_dmc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low until then"

# scan ports in shift, against scan_clk at the test controller
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# structure
[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask"]
reason = "every DRAM write is a whole line with its check bits, so no byte is ever masked"

[[allow]]
what = "unread_input"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]", "fab_req_addr[4]", "fab_req_addr[31]"]
reason = "requests are whole lines, and bit 31 is ignored so that the 2 GiB of DRAM appears twice"

[[allow]]
what = "unread_input"
names = ["fab_wdata_last"]
reason = "the fourth beat of a line is counted, and the flag is only a check for the bridge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["dfi_phyupd_type"]
reason = "every PHY update type is served the same way, by stopping the command stream"

# crossings
[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.release_stage1", "u_ctl_reset_sync.release_stage2"]
modes = ["func"]
reason = "ctl_clk domain reset, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.release_stage1", "u_fab_reset_sync.release_stage2"]
modes = ["func"]
reason = "fab_clk domain reset, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["io_rst_n"]
to = ["u_io_reset_sync.release_stage1", "u_io_reset_sync.release_stage2"]
modes = ["func"]
reason = "io_clk domain reset, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ctl_reset_sync.release_stage2", "u_fab_reset_sync.release_stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, which holds and then clears the link state there"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_request.desc_head_gray", "u_fab_return.ret_tail_gray", "u_fab_return.tail[6]", "u_queue_head.desc_tail_gray", "u_queue_head.line_free_gray", "u_read_path.ret_head_gray", "u_read_path.ret_head_binary[6]"]
stages = 3
reason = "Gray ring pointers, three flops deep so that a reset's hold arrives no later than a cleared pointer; the top bit of a Gray count is the top bit of its binary count, which synthesis merges"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge", "u_config_sync.status_request"]
reason = "toggle acknowledge of the configuration copy and request of the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.status_acknowledge"]
stages = 3
reason = "toggle request of the configuration copy and acknowledge of the status snapshot, three flops deep so that a reset's hold arrives no later than a cleared toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_shadow"]
to = ["u_config_sync.config_ctl"]
reason = "configuration held stable in the shadow while its request is open, taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_shadow"]
to = ["u_config_sync.status_fab", "u_config_sync.corrected_raw", "u_config_sync.uncorrectable_raw"]
reason = "status held stable in the shadow from the request to the acknowledge, taken only after the synchronized acknowledge"
