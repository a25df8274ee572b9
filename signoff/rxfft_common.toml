[[mode]]
name = "func"
sdc = ["constraints/rxfft_func.sdc", "constraints/rxfft_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfft_shift.sdc", "constraints/rxfft_crossings.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Plain flops become scan flops after the floorplan, and the chains are stitched to scan_in and scan_out after global placement and again by clock leaf after the clock tree."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words, so the byte address bits 1:0 are ignored (interface, APB port table)."

[[allow]]
what = "unread_input"
names = ["desc_data[60]", "desc_data[61]", "desc_data[62]"]
reason = "Descriptor bits 62:60 are reserved and ignored (interface, descriptor format). Bit 63 is read: it sets STATUS.RSVD_SEEN in revision A and is the continue bit in revision B."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*", "u_apb.ack_toggle*"]
reason = "Request and acknowledge toggles of the APB handshake, each through sync_bit into the other clock."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address*", "u_apb.held_write*", "u_apb.held_wdata*"]
reason = "Held on the APB side from the request toggle until the acknowledge. The core reads them only after its synchronized request toggle changes."

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata*", "u_apb.core_error*"]
reason = "Written by the core before it toggles the acknowledge. The APB side takes them only when the synchronized acknowledge arrives."

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through reset_sync in each clock domain that uses them."

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "With test_mode high every reset_sync passes its input straight through, so the tester drives the resets of both domains."

[power]
mode = "func"
