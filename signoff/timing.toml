# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNC
# The functional mode has no scan budget of the specification. scan_in keeps the lane inputs'
# budget there, because the first flop of each chain keeps a setup check on its scan data pin.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.85]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronisers in their own domains; the APB side also takes core_rst_n through a reset synchroniser of its own on apb_clk, whose asynchronously falling output is sampled by exactly one apb_clk flip-flop that every other APB register reads"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode takes every reset straight from its pin past the synchronisers, so the tester drives it as a timed input against its 20 ns clock"

# APB TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["registers.request"]
reason = "four-phase request, seen by the core through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["registers.held_address", "registers.held_data", "registers.held_strobe", "registers.held_write"]
reason = "captured before the request rises and held until the acknowledge returns, so the core reads them only after the synchronised request"

# CORE TO APB
[[crossing]]
scheme = "synchroniser"
from = ["registers.acknowledge"]
reason = "four-phase acknowledge, seen by the APB side through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["registers.held_read_data"]
reason = "captured by the core before it raises the acknowledge and held until the next request, so the APB side reads it only after the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["registers.irq_core"]
reason = "interrupt level, a core register, taken into the APB domain through a two-flop synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches twelve chains by location after the first global placement; the RTL declares the ports and ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["in_data[14]", "in_data[15]", "in_data[30]", "in_data[31]", "in_data[46]", "in_data[47]", "in_data[62]", "in_data[63]",
         "in_data[78]", "in_data[79]", "in_data[94]", "in_data[95]", "in_data[110]", "in_data[111]", "in_data[126]", "in_data[127]"]
reason = "bits 15 and 14 of every input lane are reserved and never read"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "no writable field lies in these bits (the widest, a map entry, ends at bit 17), so their data and the strobe of byte 3 are never read"
