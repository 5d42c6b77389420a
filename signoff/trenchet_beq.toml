include = "signoff/trenchet_beq.limits.toml"
design = "design.json"
patience = 4

# The timing ECO reads the parasitics of the database before it, built in a folder of its own
[vars]
final = "build/final"

[files]
synth = "build/flow/synth.v"
odb = "$final/trenchet_beq.odb"
gds = "$final/trenchet_beq.gds"

# Port budgets in the mode where a port carries no data. The chain ends in the functional mode and the
# data ports in the shift mode keep their own mode's budgets, so that every port stays timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project-written models, since the kit's ORs each write or ships an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low and leaves scan_in unread"

# Clock-domain crossings of the fabric interface
[[crossing]]
scheme = "synchroniser"
from = ["fabric.request_fifo.read_gray", "fabric.request_fifo.write_gray", "fabric.response_fifo.read_gray", "fabric.response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["fabric.request_fifo.storage"]
to = ["parser.word_last_q", "parser.word_q"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["fabric.response_fifo.storage"]
to = ["fabric.ctl_out_data", "fabric.ctl_out_last"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized into both domains for assertion and release"

# Hand-off views, committed so that sign-off holds them equal to what make views builds
[[rebuilt]]
committed = "views/trenchet_beq.lef"
built = "build/views/trenchet_beq.lef"

[[rebuilt]]
committed = "views/trenchet_beq_*.lib"
built = "build/views/trenchet_beq_*.lib"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
