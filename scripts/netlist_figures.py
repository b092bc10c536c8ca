import json
import re
import tomllib

from netlist_sim import CheckError, netlist_sources, netlist_top, run_check, setting, simulate, work_folder

KEY = "netlist_latency_rate"
LANES = ("host", "relocation")
# The slot's bank field has three bits at both levels. Requests to a bank that the level lacks are rejected.
SLOT_BANKS = 8
LEVEL_BANKS = {"l2p": 8, "l2p_b4": 4}


# LATENCY MONITOR
# The bench prints the fastest and slowest latency of each map bank and lane, and the worst over all requests. A
# monitor beside it times every request on the ports, from its transfer to its response's, as the bench does, so
# that the bench's table is checked against a second count. Rejected requests are kept apart and drain packets left
# out. Ports are sampled a quarter period before each rising edge, after the bench's drivers and the netlist have
# settled. BENCH_TOP stands for the level's bench module, named in its design file.
MONITOR = """`timescale 1ns/1ps
module netlist_bench;
  BENCH_TOP bench ();

  longint edge_number;
  longint request_edge [2][$];
  int     request_opcode [2][$];
  int     request_bank [2][$];
  int     count [2][8];
  int     fastest [2][8];
  int     slowest [2][8];
  int     rejected_count [2];
  int     rejected_slowest [2];

  always @(posedge bench.clk) edge_number++;

  function automatic void request(int lane, bit [95:0] data);
    request_edge[lane].push_back(edge_number + 1);
    request_opcode[lane].push_back(int'(data[95:92]));
    request_bank[lane].push_back(int'(data[85:83]));
  endfunction

  function automatic void response(int lane, bit [39:0] data);
    int latency;
    int opcode;
    int bank;
    if (request_edge[lane].size() == 0) begin
      $display("MONITOR response on lane %0d with no request", lane);
      return;
    end
    latency = int'(edge_number + 1 - request_edge[lane].pop_front());
    opcode = request_opcode[lane].pop_front();
    bank = request_bank[lane].pop_front();
    if (data[33:32] == 2'd3) begin
      rejected_count[lane]++;
      if (latency > rejected_slowest[lane]) rejected_slowest[lane] = latency;
    end else if (opcode <= 3) begin
      if (count[lane][bank] == 0 || latency < fastest[lane][bank]) fastest[lane][bank] = latency;
      if (latency > slowest[lane][bank]) slowest[lane][bank] = latency;
      count[lane][bank]++;
    end
  endfunction

  always @(negedge bench.clk) begin
    #(bench.period_ns / 4.0);
    if (bench.host_req_valid === 1'b1 && bench.host_req_ready === 1'b1) request(0, bench.host_req_data);
    if (bench.rel_req_valid === 1'b1 && bench.rel_req_ready === 1'b1) request(1, bench.rel_req_data);
    if (bench.host_rsp_valid === 1'b1 && bench.host_rsp_ready === 1'b1) response(0, bench.host_rsp_data);
    if (bench.rel_rsp_valid === 1'b1 && bench.rel_rsp_ready === 1'b1) response(1, bench.rel_rsp_data);
  end

  final begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        $display("MONITOR lane %0d bank %0d requests %0d fastest %0d slowest %0d",
                 lane, bank, count[lane][bank], fastest[lane][bank], slowest[lane][bank]);
      end
      $display("REJECTED lane %0d requests %0d slowest %0d", lane, rejected_count[lane], rejected_slowest[lane]);
    end
  end
endmodule
"""


def goal_limits():
    limits = tomllib.loads(open(setting("CHECK_LIMITS")).read())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    try:
        return goals["bench_uncontended_latency_cycles"]["max"], goals["bench_sustained_commits_per_kcycle"]["min"]
    except KeyError as missing:
        raise CheckError(f"the limits file has no goal {missing}")


def level_banks():
    level = setting("FLOW_LEVEL")
    if level not in LEVEL_BANKS:
        raise CheckError(f"no bank count for the level {level}")
    return LEVEL_BANKS[level]


# The level's bench, from its design file.
def bench_sources():
    design = json.load(open(setting("CHECK_DESIGN")))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    return bench["top"], [*bench["files"]], [f"+incdir+{folder}" for folder in bench["inc"]], period


# A run passes when its last bench line is BENCH PASS with no BENCH FAIL, as the bench defines it.
def bench_verdict(name, status, output):
    lines = [line.strip() for line in output.splitlines() if line.strip().startswith("BENCH ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        errors = [line.strip() for line in output.splitlines() if line.startswith("ERROR")][:2]
        return f"the bench fails on the netlist in {name} (status {status}, {lines[-1] if lines else 'no verdict'}" \
               f"{'; ' + '; '.join(errors) if errors else ''})"
    return None


def figure(output, name):
    found = re.findall(rf"^FIGURE {name} (-?\d+)\s*$", output, re.MULTILINE)
    return int(found[-1]) if found else None


# The bench's table: one line for each map bank of the level and lane, every one present once and parsed.
def bench_latency_table(output, banks, problems):
    table = {}
    for line in output.splitlines():
        if not line.startswith("LATENCY"):
            continue
        found = re.fullmatch(r"LATENCY bank=(\d+) lane=(\w+) min=(\d+) max=(\d+)\s*", line)
        if not found or found.group(2) not in LANES:
            problems.append(f"unparsed bench line '{line.strip()}'")
            continue
        if int(found.group(1)) >= banks:
            problems.append(f"the bench printed a latency of bank {found.group(1)}, which the level lacks")
            continue
        bank, lane, fastest, slowest = int(found.group(1)), found.group(2), int(found.group(3)), int(found.group(4))
        if (bank, lane) in table:
            problems.append(f"bank {bank} from the {lane} lane printed twice")
        table[(bank, lane)] = (fastest, slowest)
    return table


def check():
    latency_limit, rate_limit = goal_limits()
    banks = level_banks()
    folder = work_folder("latency_rate")
    netlist, sources = netlist_sources(folder)
    netlist_top(netlist)
    bench_top, bench_files, includes, period = bench_sources()
    monitor = folder / "netlist_bench.sv"
    monitor.write_text(MONITOR.replace("BENCH_TOP", bench_top))
    files = [*sources, *bench_files, monitor]
    problems = []

    # UNCONTENDED LATENCY
    status, output, latency_seconds = simulate(folder, "latency", files, "netlist_bench",
                                               [*includes, "+test=latency", f"+period_ns={period}"])
    failure = bench_verdict("test=latency", status, output)
    if failure:
        problems.append(failure)
    bench_worst = figure(output, "uncontended_latency_cycles")
    bench_table = bench_latency_table(output, banks, problems)
    table = re.findall(r"^MONITOR lane (\d) bank (\d) requests (\d+) fastest (\d+) slowest (\d+)", output, re.MULTILINE)
    rejected = re.findall(r"^REJECTED lane (\d) requests (\d+) slowest (\d+)", output, re.MULTILINE)
    if len(table) != len(LANES) * SLOT_BANKS or len(rejected) != len(LANES):
        raise CheckError(f"the latency monitor printed {len(table)} of {len(LANES) * SLOT_BANKS} bank lines "
                         f"(see {folder}/latency.log)")
    by_bank = {(int(lane), int(bank)): (int(requests), int(fastest), int(slowest))
               for lane, bank, requests, fastest, slowest in table}

    # BENCH TABLE
    print("uncontended latency in cycles on the netlist, bench run test=latency")
    print(f"{'bank':>4s}  {'host min':>8s}  {'host max':>8s}  {'relocation min':>14s}  {'relocation max':>14s}")
    for bank in range(banks):
        cells = []
        for lane, name in enumerate(LANES):
            if (bank, name) not in bench_table:
                problems.append(f"the bench printed no latency of bank {bank} from the {name} lane")
                cells += ["none", "none"]
                continue
            fastest, slowest = bench_table[(bank, name)]
            cells += [str(fastest), str(slowest)]
            if slowest > latency_limit:
                problems.append(f"bank {bank} from the {name} lane takes {slowest} cycles")
            requests, monitor_fastest, monitor_slowest = by_bank[(lane, bank)]
            if requests == 0 or (monitor_fastest, monitor_slowest) != (fastest, slowest):
                problems.append(f"bank {bank} from the {name} lane: the bench gives {fastest} to {slowest} cycles, "
                                f"the monitor {monitor_fastest} to {monitor_slowest} over {requests} requests")
        print(f"{bank:4d}  {cells[0]:>8s}  {cells[1]:>8s}  {cells[2]:>14s}  {cells[3]:>14s}")
    for (lane, bank), (requests, _, _) in sorted(by_bank.items()):
        if bank >= banks and requests:
            problems.append(f"{requests} map requests to bank {bank}, which the level lacks, were not rejected "
                            f"on the {LANES[lane]} lane")
    for lane, requests, slowest in rejected:
        print(f"rejected requests on the {LANES[int(lane)]} lane: {requests}, slowest {slowest} cycles")
    monitor_worst = max([slowest for requests, _, slowest in by_bank.values() if requests] +
                        [int(slowest) for _, requests, slowest in rejected if int(requests)], default=None)
    if bench_worst is None:
        problems.append("test=latency printed no uncontended latency figure")
    elif bench_worst != monitor_worst:
        problems.append(f"the bench's worst latency {bench_worst} differs from the monitor's {monitor_worst}")

    # SUSTAINED RATE
    status, output, workload_seconds = simulate(folder, "workload", files, "netlist_bench",
                                                [*includes, "+test=workload", f"+period_ns={period}"])
    failure = bench_verdict("test=workload", status, output)
    if failure:
        problems.append(failure)
    rate = figure(output, "sustained_commits_per_kcycle")
    if rate is None:
        problems.append("test=workload printed no sustained rate figure")
    elif rate < rate_limit:
        problems.append(f"sustained rate {rate} commits per 1000 cycles, limit {rate_limit}")

    latency_text = "no latency figure" if bench_worst is None else f"uncontended latency {bench_worst} cycles"
    rate_text = "no rate figure" if rate is None else f"sustained rate {rate} commits per 1000 cycles"
    detail = (f"{latency_text} (limit {latency_limit}), {rate_text} (limit {rate_limit}), simulations of "
              f"{latency_seconds:.0f} and {workload_seconds:.0f} s")
    if problems:
        return False, f"{detail}; {'; '.join(problems[:4])}"
    return True, detail


run_check(KEY, check)
