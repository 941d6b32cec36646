[[mode]]
name = "func"
sdc = ["constraints/sie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sie_shift.sdc"]

# The specification gives no budgets for the scan ports, nor any for shift
# mode. The scan ports take a fifth of the period in either mode, and the
# functional ports keep their functional budgets in shift mode.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "spill_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.167]
output_ns = [0.0, 0.167]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The benches take the register file model that returns an unknown word for a
# read of a word written at the same edge, as a replacement macro may, and
# that holds a memory fault where the memory test bench plants one.
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/mbist/mbist_fault_pkg.sv", "tests/mbist/fakeregfile_128x64.sv"]
# the kit's Liberty without its power tables, since each register file is
# counted at the fixed power of the limits
lib = { slow = "$out/views/fakeregfile_128x64.lib", typical = "$out/views/fakeregfile_128x64.lib", fast = "$out/views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional mode holds both scan controls low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own synchronizer"

# AHB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request*"]
reason = "the AHB request is taken into clk_core by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.bridge_acknowledge*"]
reason = "the core acknowledge is taken into hclk by a two-flop synchronizer"

# AHB bridge holding registers
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address*", "u_ahb_slave.bridge_write*"]
reason = "address and write data are held while the request is high and read once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bridge_read_data*", "u_registers.bridge_error*"]
reason = "read data and error are held while the acknowledge is high and read once the synchronized acknowledge rises"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that hold shift data for half a cycle where a chain passes between clock-gate branches"

[[allow]]
what = "constant_output"
names = [
  "spill_tdata[60]", "spill_tdata[61]", "spill_tdata[62]", "spill_tdata[63]", "spill_tdata[124]", "spill_tdata[125]",
  "spill_tdata[126]", "spill_tdata[127]", "spill_tdata[188]", "spill_tdata[189]", "spill_tdata[190]", "spill_tdata[191]",
  "spill_tdata[252]", "spill_tdata[253]", "spill_tdata[254]", "spill_tdata[255]",
]
reason = "bits 63 to 60 of every spill lane are reserved and driven low"

[[allow]]
what = "constant_output"
names = [
  "res_tdata[60]", "res_tdata[61]", "res_tdata[62]", "res_tdata[63]", "res_tdata[124]", "res_tdata[125]",
  "res_tdata[126]", "res_tdata[127]", "res_tdata[128]", "res_tdata[129]", "res_tdata[130]", "res_tdata[131]",
  "res_tdata[132]", "res_tdata[133]", "res_tdata[134]", "res_tdata[135]", "res_tdata[136]", "res_tdata[137]",
  "res_tdata[138]", "res_tdata[139]", "res_tdata[140]", "res_tdata[141]", "res_tdata[142]", "res_tdata[143]",
  "res_tdata[144]", "res_tdata[145]", "res_tdata[146]", "res_tdata[147]", "res_tdata[148]", "res_tdata[149]",
  "res_tdata[150]", "res_tdata[151]", "res_tdata[152]", "res_tdata[153]", "res_tdata[154]", "res_tdata[155]",
  "res_tdata[156]", "res_tdata[157]", "res_tdata[158]", "res_tdata[159]", "res_tdata[160]", "res_tdata[161]",
  "res_tdata[162]", "res_tdata[163]", "res_tdata[164]", "res_tdata[165]", "res_tdata[166]", "res_tdata[167]",
  "res_tdata[168]", "res_tdata[169]", "res_tdata[170]", "res_tdata[171]", "res_tdata[172]", "res_tdata[173]",
  "res_tdata[174]", "res_tdata[175]", "res_tdata[176]", "res_tdata[177]", "res_tdata[178]", "res_tdata[179]",
  "res_tdata[180]", "res_tdata[181]", "res_tdata[182]", "res_tdata[183]", "res_tdata[184]", "res_tdata[185]",
  "res_tdata[186]", "res_tdata[187]", "res_tdata[188]", "res_tdata[189]", "res_tdata[190]", "res_tdata[191]",
  "res_tdata[192]", "res_tdata[193]", "res_tdata[194]", "res_tdata[195]", "res_tdata[196]", "res_tdata[197]",
  "res_tdata[198]", "res_tdata[199]", "res_tdata[200]", "res_tdata[201]", "res_tdata[202]", "res_tdata[203]",
  "res_tdata[204]", "res_tdata[205]", "res_tdata[206]", "res_tdata[207]", "res_tdata[208]", "res_tdata[209]",
  "res_tdata[210]", "res_tdata[211]", "res_tdata[212]", "res_tdata[213]", "res_tdata[214]", "res_tdata[215]",
  "res_tdata[216]", "res_tdata[217]", "res_tdata[218]", "res_tdata[219]", "res_tdata[220]", "res_tdata[221]",
  "res_tdata[222]", "res_tdata[223]", "res_tdata[224]", "res_tdata[225]", "res_tdata[226]", "res_tdata[227]",
  "res_tdata[228]", "res_tdata[229]", "res_tdata[230]", "res_tdata[231]", "res_tdata[232]", "res_tdata[233]",
  "res_tdata[234]", "res_tdata[235]", "res_tdata[236]", "res_tdata[237]", "res_tdata[238]", "res_tdata[239]",
  "res_tdata[240]", "res_tdata[241]", "res_tdata[242]", "res_tdata[243]", "res_tdata[244]", "res_tdata[245]",
  "res_tdata[246]", "res_tdata[247]", "res_tdata[248]", "res_tdata[249]", "res_tdata[250]", "res_tdata[251]",
  "res_tdata[252]", "res_tdata[253]", "res_tdata[254]", "res_tdata[255]", "res_tkeep[16]", "res_tkeep[17]",
  "res_tkeep[18]", "res_tkeep[19]", "res_tkeep[20]", "res_tkeep[21]", "res_tkeep[22]", "res_tkeep[23]",
  "res_tkeep[24]", "res_tkeep[25]", "res_tkeep[26]", "res_tkeep[27]", "res_tkeep[28]", "res_tkeep[29]",
  "res_tkeep[30]", "res_tkeep[31]",
]
reason = "bits 63 to 60 of every result lane are reserved and driven low, and a result beat carries at most two keys with two probe pipelines, so lanes 2 and 3 and their keep bits stay low"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "htrans bit 0 only tells SEQ from NONSEQ, which the slave treats alike, and no register has a writable bit above bit 10"
