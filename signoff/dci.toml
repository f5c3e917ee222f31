include = "signoff/dci.limits.toml"
design = "design.json"
patience = 4

# the database judged; -D stage=5_3_shift runs the logic checks on an earlier stage, and
# -D build=DIR judges another build folder
[vars]
stage = "7_final"
build = "build/dci"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/dci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dci_shift.sdc"]

# port budgets in shift mode: the functional budgets, unchanged at the 10 ns shift clock
[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "tag_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports: 40% of the period in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port: driven by a small buffer of the neighbouring block, loaded by its input
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each port reset passes a synchronizer in its own domain before it reaches any logic"

# apb handshake, by the registers' output nets in the final netlist
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "reset"]
reason = "level request, level acknowledge and the core-in-reset flag each pass two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_word", "request_wdata"]
reason = "holding registers, stable while the synchronized request that enables their capture in the core domain is high"

[[crossing]]
scheme = "qualified"
from = ["response_rdata", "response_error"]
reason = "holding registers, stable while the synchronized acknowledge that raises apb_pready is high, so the bus samples them only then"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no register has a writable bit above 15"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location in placement"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "simulation model of a kit macro, not part of the design"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of a kit macro, not part of the design"
