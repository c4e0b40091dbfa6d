# Sign-off settings of the top that both revisions share: modes, macros other than the bank, scan, exceptions and
# crossings

[[mode]]
name = "func"
sdc = ["constraints/bpu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bpu_index"
lef = "build/bpu_index/views/bpu_index.lef"
gds = "build/bpu_index/6_final.gds"
lib = { slow = "build/bpu_index/views/bpu_index_slow.lib", typical = "build/bpu_index/views/bpu_index_typical.lib", fast = "build/bpu_index/views/bpu_index_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and never answers ERROR"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
  "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
  "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]"]
reason = "the registers are whole aligned words: the byte offset haddr[1:0] and the size are not decoded, htrans[0] only tells SEQ from NONSEQ, which a slave without wait states treats alike, and no writable register is wider than eight bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous at the pin and enters only the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_config_source.request", "u_config_sink.acknowledge", "u_status_source.request", "u_ahb.u_status_sink.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_config_source.held_data", "u_status_source.held_data"]
reason = "held words that change only while no request is up, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["status_stale"]
reason = "level that holds the fabric's status copies at zero from a core reset until the first status transfer after it"
