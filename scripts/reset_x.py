import re

from netlist_sim import CheckError, netlist_ports, netlist_sources, netlist_top, port_declarations, port_list, \
    run_check, simulate, work_folder

KEY = "netlist_reset_x"
HALF_PERIOD_NS = 0.4545

# The specification's minimum reset is four edges low. The watch covers the 256-cycle sweep and the rise of the
# request readies, which comes within 264 edges of the first high edge.
RESET_EDGES = 4
WATCH_EDGES = 300


# INPUTS
# Valid inputs are low and ready inputs high, as an idle neighbour drives them. Data, tlast and scan inputs are
# unknown throughout, so that no control output can take a known value from them.
def input_value(name, width):
    if name in ("clk", "rst_n"):
        return name
    if name == "scan_en":
        return "1'b0"
    if width == 1 and name.endswith("valid"):
        return "1'b0"
    if width == 1 and name.endswith("ready"):
        return "1'b1"
    return "'x"


def bench_text(top, ports, controls):
    drive = {name: input_value(name, width) for name, (direction, width) in ports.items() if direction == "input"}
    declared = {name: value for name, value in ports.items() if name in ("clk", "rst_n") or value[0] == "output"}
    names = ", ".join(f'"{name}"' for name in controls)
    values = ", ".join(reversed(controls))
    return f"""`timescale 1ns/1ps
module reset_x_bench;
  localparam int CONTROLS = {len(controls)};
  localparam int RESET_EDGES = {RESET_EDGES};
  localparam int WATCH_EDGES = {WATCH_EDGES};

  string control_name [CONTROLS] = '{{{names}}};

{port_declarations(declared)}

  {top} dut (
{port_list(ports, drive)}
  );

  wire [CONTROLS-1:0] control = {{{values}}};
  int unknown_edges [CONTROLS];
  int last_unknown [CONTROLS];
  int first_one [CONTROLS];

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = -1;
      first_one[i] = -1;
    end
    #{HALF_PERIOD_NS / 2}
    $display("START unknown %0d of %0d", $countbits(control, 1'bx, 1'bz), CONTROLS);

    for (int edge_number = 1; edge_number <= RESET_EDGES + WATCH_EDGES; edge_number++) begin
      #{HALF_PERIOD_NS / 2} clk = 1'b1;
      #{HALF_PERIOD_NS / 2}
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          last_unknown[i] = edge_number;
          if (edge_number >= RESET_EDGES) unknown_edges[i]++;
        end else if (control[i] && first_one[i] < 0) begin
          first_one[i] = edge_number;
        end
      end
      if (edge_number == RESET_EDGES) rst_n = 1'b1;
      #{HALF_PERIOD_NS / 2} clk = 1'b0;
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("CONTROL %s unknown_after_reset %0d last_unknown %0d first_one %0d",
               control_name[i], unknown_edges[i], last_unknown[i], first_one[i]);
    end
    $finish;
  end
endmodule
"""


def check():
    folder = work_folder("reset_x")
    netlist, sources = netlist_sources(folder)
    top = netlist_top(netlist)
    ports = netlist_ports(netlist)
    controls = [name for name, (direction, width) in ports.items() if direction == "output" and width == 1]
    if "rst_n" not in ports or "clk" not in ports or not controls:
        raise CheckError("the netlist lacks clk, rst_n or one-bit outputs")

    bench = folder / "reset_x_bench.sv"
    bench.write_text(bench_text(top, ports, controls))
    status, output, seconds = simulate(folder, "reset_x", [*sources, bench], "reset_x_bench")

    start = re.search(r"^START unknown (\d+) of (\d+)", output, re.MULTILINE)
    results = re.findall(r"^CONTROL (\w+) unknown_after_reset (\d+) last_unknown (-?\d+) first_one (-?\d+)",
                         output, re.MULTILINE)
    if status != 0 or not start or len(results) != len(controls):
        raise CheckError(f"simulation ended with status {status} and {len(results)} of {len(controls)} output lines "
                         f"(see {folder}/reset_x.log)")

    # A start with every control output known would prove nothing about the reset.
    if int(start.group(1)) == 0:
        return False, "no control output is unknown before the first edge, so the run does not start from X"

    failed = []
    for name, unknown, last_unknown, first_one in results:
        if int(last_unknown) == RESET_EDGES + WATCH_EDGES:
            known_from = "unknown to the end"
        elif int(last_unknown) >= 0:
            known_from = f"known after edge {int(last_unknown) + 1}"
        else:
            known_from = "never unknown"
        rose = f", first high after edge {first_one}" if int(first_one) >= 0 else ", low throughout"
        print(f"{name:16s} {known_from}{rose}")
        if int(unknown):
            failed.append(f"{name} unknown at {unknown} edges")
    detail = (f"{len(controls)} one-bit outputs from an unknown start ({start.group(1)} unknown), reset low for "
              f"{RESET_EDGES} edges, watched for {WATCH_EDGES} more in {seconds:.0f} s of simulation")
    if failed:
        return False, f"{detail}; {', '.join(failed[:4])}"
    return True, detail


run_check(KEY, check)
