import re
import sys
from pathlib import Path


# The scan input of the first scan flip-flop in the file is tied low, which cuts its chain.
def chain_cut(text):
    found = re.search(r"(\n\s*SDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\((?:[^;]*?))\.SI\(([^)]*)\)", text)
    if not found:
        sys.exit("no scan flip-flop found")
    print(f"scan input {found.group(2).strip()} of the first scan flip-flop tied low")
    return text[:found.start(2)] + "1'b0" + text[found.end(2):]


# The output buffer of host_rsp_valid takes an unknown input, so the port is X whatever the logic does.
def control_x(text):
    found = re.search(r"\.A\(([^)]*)\),\s*\.Y\(host_rsp_valid\)", text)
    if not found:
        sys.exit("no buffer drives host_rsp_valid")
    print(f"host_rsp_valid buffer input {found.group(1).strip()} forced to X")
    return text[:found.start(1)] + "1'bx" + text[found.end(1):]


FAULTS = {"chain_cut": chain_cut, "control_x": control_x}

if len(sys.argv) != 4 or sys.argv[2] not in FAULTS:
    sys.exit(f"usage: netlist_faults.py NETLIST {'|'.join(FAULTS)} OUTPUT")
source, fault, output = sys.argv[1:]
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(FAULTS[fault](Path(source).read_text()))
