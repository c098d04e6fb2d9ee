include = ["signoff/whitecap_cce.limits.toml", "signoff/whitecap_cce.power.toml"]

# The platform ships typical Liberty only for these macros, so every role
# reads it and the figures that rest on it are estimates.
# The feed points are generated with the grid; the committed copy must equal
# the one just built.
[[rebuilt]]
committed = "signoff/whitecap_cce.power.toml"
built = "build/flow/power_sources.toml"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/whitecap_cce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitecap_cce_shift.sdc"]

# scan ports in functional mode
# The locked budgets cover the link, emulator and AHB ports. In functional
# mode the chains still load the scan ports, which are timed on their
# chain's clock with at most 40% of a core_clk period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis, and the chains are stitched after the clock tree is built"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "emu_rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it clears"

# command and event FIFOs
[[crossing]]
scheme = "synchroniser"
from = [
  "u_emu_bridge.cmd_wptr_gray[*]_reg", "u_emu_bridge.cmd_wptr[6]_reg",
  "u_emu_bridge.cmd_rptr_gray[*]_reg", "u_emu_bridge.cmd_rptr[6]_reg",
  "u_emu_bridge.evt_wptr_gray[*]_reg", "u_emu_bridge.evt_wptr[6]_reg",
  "u_emu_bridge.evt_rptr_gray[*]_reg", "u_emu_bridge.evt_rptr[6]_reg",
]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers (u_cmd_wptr_sync, u_cmd_rptr_sync, u_evt_wptr_sync, u_evt_rptr_sync); the top Gray bit equals the binary one, so synthesis keeps the binary pointer's flop for it"

[[crossing]]
scheme = "synchroniser"
from = ["u_emu_bridge.core_alive_reg"]
reason = "level that shows the core side out of reset, taken into emu_clk by the two-flop synchronizer u_alive_sync before emu_cmd_ready can rise"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle_reg", "u_regs.ack_toggle_core_reg"]
reason = "request and acknowledge toggles of the AHB register access, each through a two-flop synchronizer (u_core_sync, u_ack_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready_reg"]
reason = "level that shows the core side out of reset and its sweep, taken into hclk by the two-flop synchronizer u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word[*]_reg", "u_regs.access_write_reg", "u_regs.access_wdata[*]_reg"]
reason = "address, direction and write data of an AHB access are held from the request toggle until the acknowledge returns, and the core side uses them only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata[*]_reg", "u_regs.core_error_reg"]
reason = "read data and error of a core-side access are held from the acknowledge toggle until the next request, and the slave takes them only once the synchronized acknowledge matches its request"

# reset copies across domains
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]_reg"]
modes = ["func"]
reason = "the synchronized core reset also clears the emulator and hclk sides of their crossings, through reset synchronizers of their own (u_core_reset_copy)"

# structure
[[allow]]
what = "constant_output"
names = [
  "tx_flit[64]", "tx_flit[65]", "tx_flit[66]", "tx_flit[67]", "tx_flit[68]", "tx_flit[69]", "tx_flit[70]", "tx_flit[71]",
  "tx_flit[72]", "tx_flit[73]", "tx_flit[74]", "tx_flit[75]", "tx_flit[76]", "tx_flit[77]", "tx_flit[78]", "tx_flit[79]",
  "tx_flit[80]", "tx_flit[81]", "tx_flit[82]", "tx_flit[83]", "tx_flit[84]", "tx_flit[85]", "tx_flit[86]", "tx_flit[87]",
  "tx_flit[88]", "tx_flit[89]", "tx_flit[90]", "tx_flit[91]", "tx_flit[92]", "tx_flit[93]", "tx_flit[94]", "tx_flit[95]",
  "tx_flit[192]", "tx_flit[193]", "tx_flit[194]", "tx_flit[195]", "tx_flit[196]", "tx_flit[197]", "tx_flit[198]", "tx_flit[199]",
  "tx_flit[200]", "tx_flit[201]", "tx_flit[202]", "tx_flit[203]", "tx_flit[204]", "tx_flit[205]", "tx_flit[206]", "tx_flit[207]",
  "tx_flit[208]", "tx_flit[209]", "tx_flit[210]", "tx_flit[211]", "tx_flit[212]", "tx_flit[213]", "tx_flit[214]", "tx_flit[215]",
  "tx_flit[216]", "tx_flit[217]", "tx_flit[218]", "tx_flit[219]", "tx_flit[220]", "tx_flit[221]", "tx_flit[222]", "tx_flit[223]",
  "tx_flit[320]", "tx_flit[321]", "tx_flit[322]", "tx_flit[323]", "tx_flit[324]", "tx_flit[325]", "tx_flit[326]", "tx_flit[327]",
  "tx_flit[328]", "tx_flit[329]", "tx_flit[330]", "tx_flit[331]", "tx_flit[332]", "tx_flit[333]", "tx_flit[334]", "tx_flit[335]",
  "tx_flit[336]", "tx_flit[337]", "tx_flit[338]", "tx_flit[339]", "tx_flit[340]", "tx_flit[341]", "tx_flit[342]", "tx_flit[343]",
  "tx_flit[344]", "tx_flit[345]", "tx_flit[346]", "tx_flit[347]", "tx_flit[348]", "tx_flit[349]", "tx_flit[350]", "tx_flit[351]",
  "tx_flit[448]", "tx_flit[449]", "tx_flit[450]", "tx_flit[451]", "tx_flit[452]", "tx_flit[453]", "tx_flit[454]", "tx_flit[455]",
  "tx_flit[456]", "tx_flit[457]", "tx_flit[458]", "tx_flit[459]", "tx_flit[460]", "tx_flit[461]", "tx_flit[462]", "tx_flit[463]",
  "tx_flit[464]", "tx_flit[465]", "tx_flit[466]", "tx_flit[467]", "tx_flit[468]", "tx_flit[469]", "tx_flit[470]", "tx_flit[471]",
  "tx_flit[472]", "tx_flit[473]", "tx_flit[474]", "tx_flit[475]", "tx_flit[476]", "tx_flit[477]", "tx_flit[478]", "tx_flit[479]",
  "tx_flit[512]", "tx_flit[513]", "tx_flit[514]", "tx_flit[515]", "tx_flit[516]", "tx_flit[517]", "tx_flit[518]", "tx_flit[519]",
]
reason = "the header's zero field (bits 7:0) and the zero field (bits 95:64) of every slot are sent as zero"

[[allow]]
what = "constant_output"
names = [
  "tx_flit[160]", "tx_flit[161]", "tx_flit[162]", "tx_flit[163]", "tx_flit[164]", "tx_flit[165]", "tx_flit[166]", "tx_flit[167]",
  "tx_flit[168]", "tx_flit[169]", "tx_flit[170]", "tx_flit[171]", "tx_flit[172]", "tx_flit[173]", "tx_flit[174]", "tx_flit[175]",
  "tx_flit[176]", "tx_flit[177]", "tx_flit[178]", "tx_flit[179]", "tx_flit[180]", "tx_flit[181]", "tx_flit[182]", "tx_flit[183]",
  "tx_flit[184]", "tx_flit[185]", "tx_flit[186]", "tx_flit[187]", "tx_flit[188]", "tx_flit[189]", "tx_flit[190]", "tx_flit[191]",
  "tx_flit[288]", "tx_flit[289]", "tx_flit[290]", "tx_flit[291]", "tx_flit[292]", "tx_flit[293]", "tx_flit[294]", "tx_flit[295]",
  "tx_flit[296]", "tx_flit[297]", "tx_flit[298]", "tx_flit[299]", "tx_flit[300]", "tx_flit[301]", "tx_flit[302]", "tx_flit[303]",
  "tx_flit[304]", "tx_flit[305]", "tx_flit[306]", "tx_flit[307]", "tx_flit[308]", "tx_flit[309]", "tx_flit[310]", "tx_flit[311]",
  "tx_flit[312]", "tx_flit[313]", "tx_flit[314]", "tx_flit[315]", "tx_flit[316]", "tx_flit[317]", "tx_flit[318]", "tx_flit[319]",
  "tx_flit[416]", "tx_flit[417]", "tx_flit[418]", "tx_flit[419]", "tx_flit[420]", "tx_flit[421]", "tx_flit[422]", "tx_flit[423]",
  "tx_flit[424]", "tx_flit[425]", "tx_flit[426]", "tx_flit[427]", "tx_flit[428]", "tx_flit[429]", "tx_flit[430]", "tx_flit[431]",
  "tx_flit[432]", "tx_flit[433]", "tx_flit[434]", "tx_flit[435]", "tx_flit[436]", "tx_flit[437]", "tx_flit[438]", "tx_flit[439]",
  "tx_flit[440]", "tx_flit[441]", "tx_flit[442]", "tx_flit[443]", "tx_flit[444]", "tx_flit[445]", "tx_flit[446]", "tx_flit[447]",
]
reason = "slots 1 to 3 carry only answers, whose data is the signature with an upper word of zero; a new request, the only data with an upper word, always takes slot 0"

[[allow]]
what = "unread_input"
names = [
  "rx_flit[64]", "rx_flit[65]", "rx_flit[66]", "rx_flit[67]", "rx_flit[68]", "rx_flit[69]", "rx_flit[70]", "rx_flit[71]",
  "rx_flit[72]", "rx_flit[73]", "rx_flit[74]", "rx_flit[75]", "rx_flit[76]", "rx_flit[77]", "rx_flit[78]", "rx_flit[79]",
  "rx_flit[80]", "rx_flit[81]", "rx_flit[82]", "rx_flit[83]", "rx_flit[84]", "rx_flit[85]", "rx_flit[86]", "rx_flit[87]",
  "rx_flit[88]", "rx_flit[89]", "rx_flit[90]", "rx_flit[91]", "rx_flit[92]", "rx_flit[93]", "rx_flit[94]", "rx_flit[95]",
  "rx_flit[192]", "rx_flit[193]", "rx_flit[194]", "rx_flit[195]", "rx_flit[196]", "rx_flit[197]", "rx_flit[198]", "rx_flit[199]",
  "rx_flit[200]", "rx_flit[201]", "rx_flit[202]", "rx_flit[203]", "rx_flit[204]", "rx_flit[205]", "rx_flit[206]", "rx_flit[207]",
  "rx_flit[208]", "rx_flit[209]", "rx_flit[210]", "rx_flit[211]", "rx_flit[212]", "rx_flit[213]", "rx_flit[214]", "rx_flit[215]",
  "rx_flit[216]", "rx_flit[217]", "rx_flit[218]", "rx_flit[219]", "rx_flit[220]", "rx_flit[221]", "rx_flit[222]", "rx_flit[223]",
  "rx_flit[320]", "rx_flit[321]", "rx_flit[322]", "rx_flit[323]", "rx_flit[324]", "rx_flit[325]", "rx_flit[326]", "rx_flit[327]",
  "rx_flit[328]", "rx_flit[329]", "rx_flit[330]", "rx_flit[331]", "rx_flit[332]", "rx_flit[333]", "rx_flit[334]", "rx_flit[335]",
  "rx_flit[336]", "rx_flit[337]", "rx_flit[338]", "rx_flit[339]", "rx_flit[340]", "rx_flit[341]", "rx_flit[342]", "rx_flit[343]",
  "rx_flit[344]", "rx_flit[345]", "rx_flit[346]", "rx_flit[347]", "rx_flit[348]", "rx_flit[349]", "rx_flit[350]", "rx_flit[351]",
  "rx_flit[448]", "rx_flit[449]", "rx_flit[450]", "rx_flit[451]", "rx_flit[452]", "rx_flit[453]", "rx_flit[454]", "rx_flit[455]",
  "rx_flit[456]", "rx_flit[457]", "rx_flit[458]", "rx_flit[459]", "rx_flit[460]", "rx_flit[461]", "rx_flit[462]", "rx_flit[463]",
  "rx_flit[464]", "rx_flit[465]", "rx_flit[466]", "rx_flit[467]", "rx_flit[468]", "rx_flit[469]", "rx_flit[470]", "rx_flit[471]",
  "rx_flit[472]", "rx_flit[473]", "rx_flit[474]", "rx_flit[475]", "rx_flit[476]", "rx_flit[477]", "rx_flit[478]", "rx_flit[479]",
  "rx_flit[512]", "rx_flit[513]", "rx_flit[514]", "rx_flit[515]", "rx_flit[516]", "rx_flit[517]", "rx_flit[518]", "rx_flit[519]",
  "rx_flit[520]", "rx_flit[521]", "rx_flit[522]", "rx_flit[523]", "rx_flit[524]", "rx_flit[525]", "rx_flit[526]", "rx_flit[527]",
]
reason = "the engine does not check the received sequence number, and the header's zero field and every slot's zero field (bits 95:64) are ignored on receive"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] is decoded"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latches where a chain passes from one regional clock gate to another"

# unreachable code
[[coverage.exclude]]
module = "cce_gen"
text = ["default: has_data = 1'b0;"]
reason = "the response queue holds answers and the host's own snoops, never an M2S message"

[[coverage.exclude]]
module = "cce_gen"
text = ["default: s2_ok = 1'b0;"]
reason = "a bank marks a line with held codes 0 to 2 only, so the fourth code never reaches the request choice"

[[coverage.exclude]]
module = "cce_log"
text = ["if (write_now && buffer_valid[1]) begin"]
reason = "a record is accepted only while the second buffer entry is empty"

[[coverage.exclude]]
module = "cce_dir_bank"
text = ["end else if (dev == DEV_M) begin"]
reason = "a device may write an E line without telling the host, so the directory records an exclusive device copy as E whether it was written or not, and no message writes M into an entry. The sweep clears every entry to I, so the device role's RspIFwdM answer from M is never reached"
