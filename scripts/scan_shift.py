import os
import re
from pathlib import Path

from netlist_sim import CheckError, netlist_ports, netlist_sources, netlist_top, port_declarations, port_list, \
    run_check, setting, simulate, work_folder

KEY = "netlist_scan_shift"
EXTRA_BITS = 256
HALF_PERIOD_NS = 2.5


# CHAINS FROM THE LAYOUT
# The layout check writes each chain's length and the count of inversions on its way: one for every scan
# flip-flop, since SDFH has only QN, and one for every inverter that repair put on the chain. The expected
# polarity so comes from the structure and is not calibrated from the simulation.
def read_chains(database):
    path = Path(setting("CHECK_DIR")) / "layout" / "scan_chains.txt"
    if not path.is_file():
        raise CheckError(f"{path} not found; the layout check writes it")
    chains = {}
    source = None
    for line in path.read_text().splitlines():
        if line.startswith("database "):
            source = line.split(None, 1)[1]
            continue
        found = re.fullmatch(r"chain (\d+) length (\d+) inversions (\d+) end (\S+)", line)
        if not found:
            raise CheckError(f"unread line in {path}: {line}")
        index, length, inversions, end = found.groups()
        if end != "scan_out":
            raise CheckError(f"chain {index} ends at {end} in the layout, not at its scan_out port")
        chains[int(index)] = (int(length), int(inversions) % 2)
    if source != database:
        raise CheckError(f"{path} was traced in {source}, not in {database}")
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise CheckError(f"{path} is older than {database}")
    return chains


def bench_text(top, ports, chains, cycles):
    count = len(chains)
    lengths = ", ".join(str(chains[k][0]) for k in range(count))
    inverts = ", ".join(str(chains[k][1]) for k in range(count))
    drive = {name: "'0" for name in ports}
    drive.update(clk="clk", rst_n="1'b1", scan_en="1'b1", scan_in="scan_in")
    inputs = {name: value for name, value in ports.items() if name in ("clk", "scan_in")}
    outputs = {name: value for name, value in ports.items() if value[0] == "output"}
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  int length [CHAINS] = '{{{lengths}}};
  bit inverts [CHAINS] = '{{{inverts}}};

{port_declarations({**inputs, **outputs})}

  {top} dut (
{port_list(ports, drive)}
  );

  bit shifted [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  // SHIFT
  // Each chain gets its own random sequence, so a chain that is one flip-flop short or long, or joined to
  // another, shows as mismatches.
  initial begin
    clk = 1'b0;
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h2545f491 ^ (32'(k + 1) * 32'h9e3779b9);
      first_bad[k] = -1;
    end

    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        shifted[k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #{HALF_PERIOD_NS} clk = 1'b1;
      #{HALF_PERIOD_NS / 2}

      // The bit shifted in at cycle t leaves the last of L flip-flops after the edge of cycle t + L - 1.
      for (int k = 0; k < CHAINS; k++) begin
        int source = t + 1 - length[k];
        if (source >= 0) begin
          compared[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
            if (first_bad[k] < 0) first_bad[k] = source;
          end else if (scan_out[k] != (shifted[k][source] ^ inverts[k])) begin
            mismatches[k]++;
            if (first_bad[k] < 0) first_bad[k] = source;
          end
        end
      end
      #{HALF_PERIOD_NS / 2} clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d unknown %0d first_bad %0d",
               k, length[k], inverts[k], compared[k], mismatches[k], unknown[k], first_bad[k]);
    end
    $finish;
  end
endmodule
"""


def check():
    database = setting("FINAL_DB")
    folder = work_folder("scan_shift")
    netlist, sources = netlist_sources(folder)
    top = netlist_top(netlist)
    ports = netlist_ports(netlist)
    chains = read_chains(database)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise CheckError(f"the netlist has no port {port}")
    if sorted(chains) != list(range(ports["scan_in"][1])) or ports["scan_out"][1] != len(chains):
        raise CheckError(f"{len(chains)} chains traced in the layout for {ports['scan_in'][1]} scan inputs "
                         f"and {ports['scan_out'][1]} scan outputs")

    cycles = max(length for length, _ in chains.values()) + EXTRA_BITS
    bench = folder / "scan_shift_bench.sv"
    bench.write_text(bench_text(top, ports, chains, cycles))
    status, output, seconds = simulate(folder, "scan_shift", [*sources, bench], "scan_shift_bench")

    results = {}
    for line in output.splitlines():
        found = re.fullmatch(r"CHAIN (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+) unknown (\d+) "
                             r"first_bad (-?\d+)", line.strip())
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    if status != 0 or len(results) != len(chains):
        raise CheckError(f"simulation ended with status {status} and {len(results)} of {len(chains)} chain lines "
                         f"(see {folder}/scan_shift.log)")

    failed = []
    for k, (length, inverts, compared, mismatches, unknown, first_bad) in sorted(results.items()):
        print(f"chain {k:2d}  {length:5d} flip-flops  {'inverting' if inverts else 'true'}  "
              f"{compared} bits compared  {mismatches} wrong  {unknown} unknown")
        if compared < EXTRA_BITS or mismatches or unknown:
            failed.append(f"chain {k} ({mismatches} wrong, {unknown} unknown from bit {first_bad})")
    lengths = [length for length, _ in chains.values()]
    detail = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, {cycles} shift cycles "
              f"in {seconds:.0f} s of simulation")
    if failed:
        return False, f"{detail}; {len(failed)} failed: {', '.join(failed[:4])}"
    return True, detail


run_check(KEY, check)
