# Release 3.2 on release 3.1's netlist: the gates that the change adds, by
# function, and the existing nets that they tap. A tap is named by its
# function of register outputs (q) and of a register's present next state
# (d), and scripts/eco_patch.py finds the nets of that function. Spares take
# the gates in the layout (flow/eco_done.tcl).

# the access address is mostly zero in one stimulus and takes all of its
# 1,024 values in turn in another
buses = ["u_registers.access_address"]

[taps]
start_n = "~q('u_registers.start')"
reset = "q('u_core_reset_sync.timed_2')"
busy = "q('u_pass_controller.state[0]') | q('u_pass_controller.state[1]') | q('u_pass_controller.state[2]')"
low_nonzero = "any_of(bus('u_registers.access_address', 0, 3))"
local_word_n = "any_of(bus('u_registers.access_address', 4, 9)) | (q('u_registers.access_address[3]') & q('u_registers.access_address[2]'))"
local_word = "~any_of(bus('u_registers.access_address', 4, 9)) & ~(q('u_registers.access_address[3]') & q('u_registers.access_address[2]'))"
bit_1_and_not_3_n = "~(q('u_registers.access_address[1]') & ~q('u_registers.access_address[3]'))"
bit_0_or_2 = "q('u_registers.access_address[0]') | q('u_registers.access_address[2]')"
read_0_n = "~d('u_registers.local_read_data[0]')"
read_1 = "d('u_registers.local_read_data[1]')"
read_2 = "d('u_registers.local_read_data[2]')"

# STATUS.DONE: list_started holds a START taken since the core reset
[[flop]]
name = "list_started"
register = "u_registers.list_started"
d = "started_next"
qn = "list_started_n"

[[gate]]
name = "started_next"
function = "aoi21"
inputs = { A1 = "start_n", A2 = "list_started_n", B = "reset" }

[[gate]]
name = "done"
function = "nor2"
inputs = { A = "list_started_n", B = "busy" }

# the STATUS word: bit 1 set and bits 0, 2 and 3 clear, within the local words
[[gate]]
name = "status_word"
function = "nor2"
inputs = { A = "bit_1_and_not_3_n", B = "bit_0_or_2" }

[[gate]]
name = "read_2_next"
function = "ao32"
inputs = { A1 = "local_word", A2 = "status_word", A3 = "done", B1 = "read_2", B2 = "1" }
drives = ["u_registers.local_read_data[2]"]

# ID 0x53494502: bit 0 cleared and bit 1 set for the ID word
[[gate]]
name = "word_id"
function = "nor2"
inputs = { A = "low_nonzero", B = "local_word_n" }

[[gate]]
name = "read_0_next"
function = "nor2"
inputs = { A = "read_0_n", B = "word_id" }
drives = ["u_registers.local_read_data[0]"]

[[gate]]
name = "read_1_next"
function = "or2"
inputs = { A = "read_1", B = "word_id" }
drives = ["u_registers.local_read_data[1]"]
