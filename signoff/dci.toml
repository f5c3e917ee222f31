include = "signoff/dci.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dci/1_synth.v"
odb = "build/dci/7_final.odb"
gds = "build/dci/7_final.gds"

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

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q", "u_core_reset.stage*"]
reason = "level request, level acknowledge and the core-in-reset flag each pass two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_q", "u_apb.request_word_q", "u_apb.request_wdata_q", "u_regs.response_rdata_q", "u_regs.response_error_q"]
reason = "holding registers, stable while the synchronized request or acknowledge that enables their capture is high"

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
