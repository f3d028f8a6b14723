[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; functional mode holds the scan enable and test mode low"

# the project's own port budgets, beyond the specification's

# reset pins are asynchronous and bounded by set_max_delay from the pin; their zero input delay against
# the clock at its pin only starts that bound
[[timing.port]]
name = ["rst_*"]
input_ns = [0, 0]

# in func the scan ports meet each chain's flops on the chain's functional clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# in shift every register runs on scan_clk, and every data port has 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_deskew_write.gray", "g_member[*].u_deskew_write.rptr_gray_async"]
reason = "Gray write and read pointers; each moves one step a cycle, or its receiver ignores it while align_hold is set"

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_deskew_write.mf_toggle", "g_member[*].u_deskew_write.ovf_flag", "g_member[*].u_rx_framer.crc_err_flag", "g_member[*].u_rx_framer.oof_flag", "align_loss_toggle", "skew_alarm_toggle", "oh_mismatch_toggle", "u_group_aligner.g_member[*].lost_event"]
reason = "event and announcement toggles, which change at most once a frame"

[[crossing]]
scheme = "synchroniser"
from = ["core_cfg_update", "g_member[*].u_config_rx.u_update_sync.d", "core_cfg_ack", "g_member[*].u_config_rx.ack"]
reason = "configuration update and acknowledge toggles, compared as levels by the receiver"

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_rx_framer.framed", "g_member[*].u_rx_framer.mf_lock", "g_member[*].u_rx_framer.activity", "align_hold", "aligned", "skew_alarm", "lost", "oh_mismatch", "txf_rpf"]
reason = "status levels and the member clock activity flag, read as levels"

[[crossing]]
scheme = "qualified"
from = ["g_member[*].u_deskew_write.mf_addr"]
to = ["u_group_aligner.g_member[*].start_address"]
reason = "multiframe-start address, held until the next multiframe and taken on a change of the synchronized multiframe toggle"

[[crossing]]
scheme = "qualified"
from = ["g_member[*].u_config_rx.word_async", "core_cfg_word"]
to = ["g_member[*].rx_enable", "align_enable", "cfg_avail", "cfg_gid", "cfg_map", "cfg_pid"]
reason = "configuration words, held while an update is pending and taken when the synchronized update toggle differs from the acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx*_n", "rst_core_n", "rst_mgmt_n"]
reason = "reset pins are asynchronous and reach only the two-flop synchronizers of each domain that uses them"
