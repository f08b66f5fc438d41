# Query partition sign-off
include = "signoff/spu_partition.limits.toml"
design = "designs/spu_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/spu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_partition.sdc"]

[files]
synth = "$partition_build/1_synth.v"
odb = "$partition_build/10_final.odb"
gds = "$partition_build/10_final.gds"

# Build folder of the partition; a run of another folder sets it with -D
[vars]
partition_build = "build/flow/spu_partition"

# Power from the virus run's window, in which every bank is accessed
[power]
workload = "+test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Spine stop ports: the stop launches and captures across about 60 um of
# spine, so 150 ps each way holds its clock-to-output or setup, a repeater,
# the wire and 50 ps of clock skew between the levels
[[timing.port]]
name = ["in_valid", "in_last", "in_data", "in_ready", "out_valid", "out_last", "out_data", "out_count", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

# Ring stop ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Test and static ports, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its domain's spu_sync"

[[crossing]]
scheme = "static"
from = ["partition_id"]
reason = "tied at the top to the partition's number"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request", "u_sequencer.acknowledge", "u_bist.uop_write_request", "u_ring_stop.bist_acknowledge", "u_core_reset_sync.data_out", "u_ring_reset_sync.data_out"]
reason = "one-bit request and acknowledge levels of the four-phase ring and BIST handshakes, and each domain's synchronized reset state into the other, each into an spu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.request_address", "u_ring_stop.request_data", "u_ring_stop.request_write"]
reason = "ring access fields, held from before request rises until the acknowledge returns; the sequencer takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.acknowledge_data", "u_sequencer.acknowledge_error"]
reason = "response word and error, held from before acknowledge rises until the request falls, which only the ring reset cuts short (the crossing is cleared by it alone); the ring stop loads them, and writes the micro-op RAM, on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.uop_read_address", "u_bist.uop_write_value"]
reason = "BIST micro-op RAM address and data, held from before uop_write_request rises until the acknowledge returns; the ring side writes them on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# A stream bank cell stuck at one, which BIST must find on the netlist
# The sign-off copies the project for the fault without built files over
# 1 MB once the project is over 3 GB, as it is with the top built beside
# the partition, so the gate-level netlist that make bist-gate reads is
# named here (signoff-07).
[[fault]]
name = "bank_stuck_bit"
patch = "tests/cases/bank_stuck_bit.patch"
command = "make bist-gate"
says = "BIST failing macros 000100000"
needs = ["build/flow/spu_partition/6_place.odb", "build/flow/spu_partition/10_final.v"]
