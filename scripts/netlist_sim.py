import re
import shlex
import subprocess
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Unreadable(Exception):
    pass


def module_text(path, module):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no module {module}")
    return match.group(1)


# (direction, name, width) of each port, in the order of declaration
def ports(path, module):
    found = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module_text(path, module), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found.append((direction, name, width))
    if not found:
        raise Unreadable(f"module {module} in {path} declares no port")
    return found


# {instance: (master, {pin: net})} of a netlist module
def instances(path, module):
    found = {}
    for statement in module_text(path, module).split(";"):
        match = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        found[name] = (master, pins)
    return found


def flops(cells):
    return sorted(name for name, (master, _) in cells.items() if FLOP.match(master))


# the simulator's command comes from make, with {files} and {top} in it
def simulate(template, files, top, work, timeout):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = [word.replace("{files}", str(listing.resolve())).replace("{top}", top) for word in shlex.split(template)]
    if not any(str(listing.resolve()) in word for word in command) or not any(top in word for word in command):
        raise Unreadable("the simulator command has no {files} or no {top}")
    log = work / "sim.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulation ran past {timeout} s; see {log}")
    except OSError as error:
        raise Unreadable(f"the simulator did not start: {error}")
    if status != 0:
        raise Unreadable(f"the simulator exited with {status}; see {log}")
    return log
