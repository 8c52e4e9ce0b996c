include = ["signoff/toe.limits.toml", "signoff/toe.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["rsp_data[13]", "rsp_data[14]", "rsp_data[15]"]
reason = "bits 15:13 of a response descriptor are zero by the interface"

[[allow]]
what = "constant_output"
names = ["adm_data[47]", "adm_data[48]", "adm_data[49]", "adm_data[50]", "adm_data[51]", "adm_data[52]", "adm_data[53]", "adm_data[54]", "adm_data[55]", "adm_data[56]", "adm_data[57]", "adm_data[58]", "adm_data[59]", "adm_data[60]", "adm_data[61]", "adm_data[62]", "adm_data[63]"]
reason = "bits 63:47 of an admission message are zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[163]", "s_axis_tuser[165]", "s_axis_tuser[166]", "s_axis_tuser[167]"]
reason = "the PSH, URG, ECE and CWR flags of a segment do not change how it is handled"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the register port takes single transfers and ignores burst, protection and lock; HTRANS bit 1 alone tells a transfer from an idle cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside resets, each synchronized into its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the same reset synchronizers as in the functional mode, whose structure is checked there; scan shifts through the synchronizer flops like any other"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl.request_toggle_reg", "ctrl.acknowledge_toggle_reg", "connection_table.clear_done_reg"]
reason = "toggle handshake of the register bridge, and the end of the table clear seen by the fabric half"

[[crossing]]
scheme = "reset"
from = ["ctrl_reset_reg", "fabric_reset_sync.reset_reg"]
reason = "each domain's reset, seen by the other half of the bridge through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ctrl.request_word[*]_reg", "ctrl.request_write_reg", "ctrl.request_data[*]_reg", "ctrl.response_data[*]_reg"]
reason = "held while the toggle that announces them is synchronized"

[[coverage.exclude]]
module = "toe_ctrl"
text = ["default: begin"]
reason = "the AHB state register only ever holds the five named states, so the other three codes are never entered"
