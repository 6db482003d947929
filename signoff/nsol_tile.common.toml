# nsol_tile sign-off settings shared by both outlines and their ECOs
patience = 4
# clk and aclk come from one source, aclk rising on every other clk rising edge
related_clocks = [["clk", "aclk"]]

[[mode]]
name = "func"
sdc = ["constraints/nsol_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsol_tile_shift.sdc"]

# macros and our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout; the RTL ties scan_out low"

# ports that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "load_data[74]", "load_data[75]", "load_data[80]", "load_data[81]", "load_data[82]", "load_data[83]", "load_data[84]", "load_data[85]", "load_data[86]", "load_data[87]", "load_data[88]", "load_data[89]", "load_data[90]", "load_data[91]", "load_data[92]", "load_data[93]", "load_data[94]", "load_data[95]", "load_data[96]", "load_data[97]", "load_data[98]", "load_data[99]", "load_data[100]", "load_data[101]", "load_data[102]", "load_data[103]", "load_data[104]", "load_data[105]", "load_data[106]", "load_data[107]", "load_data[108]", "load_data[109]", "load_data[110]", "load_data[111]", "load_data[112]", "load_data[113]", "load_data[114]", "load_data[115]", "load_data[116]", "load_data[117]", "load_data[118]", "load_data[119]", "load_data[120]", "load_data[121]", "load_data[122]", "load_data[123]", "load_data[124]", "load_data[125]", "load_data[126]", "load_data[127]",
  "bnd_in_data[56]", "bnd_in_data[57]", "bnd_in_data[58]", "bnd_in_data[59]", "bnd_in_data[60]", "bnd_in_data[61]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[3]",
]
reason = "bits that the interface specification marks as ignored: load word bits 127:80 and 75:74, inbound boundary word bits 61:56, AXI address bits 1:0, and the top byte of every register, which holds no writable field"

[[allow]]
what = "constant_output"
names = [
  "bnd_out_data[56]", "bnd_out_data[57]", "bnd_out_data[58]", "bnd_out_data[59]", "bnd_out_data[60]", "bnd_out_data[61]", "bnd_out_data[63]",
  "result_data[63]", "s_axi_bresp[0]", "s_axi_rresp[0]",
]
reason = "bits that the interface specification fixes at 0: outbound boundary word bits 61:56 and 63 (data and end words only), result word bit 63, and bit 0 of BRESP and RRESP, since the slave answers only OKAY or SLVERR"
