import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
FLAVOURS = ["R", "L", "SL"]

# Flop and latch outputs get 10 ps, so that a flop at the end of a longer run of zero-delay clock
# buffers still samples the old value of its neighbour.
OUTPUT_DELAY = "0.01"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_main(main):
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: direction
        self.widths = {}     # name: (msb, lsb) of every vector
        self.insts = []      # (cell, name, {pin: [bits]})
        self.assigns = []    # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[value.index(base) + 1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for d in digits for b in (list(f"{int(d, 16):04b}") if d not in "xXzZ" else [d] * 4)]
    else:
        bits = list(f"{int(digits, 8 if base == 'o' else 10):b}")
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["'" + b.lower() for b in bits]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected '{expected}', read '{token[1]}' near token {position}")
        position += 1
        return token

    def parse_range():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def parse_expression(module):
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits += parse_expression(module)
                if take()[1] == "}":
                    return bits
        if token[0] == "const":
            take()
            return constant_bits(token[1])
        name = take()[1]
        if peek()[1] == "[":
            take("[")
            first = int(take()[1])
            if peek()[1] == ":":
                take(":")
                second = int(take()[1])
                take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    while peek()[0] != "eof":
        take("module")
        module = Module(take()[1])
        while take()[1] != ";":
            pass
        while True:
            keyword = take()[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = parse_range() if peek()[1] == "[" else None
                while True:
                    name = take()[1]
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                lhs = parse_expression(module)
                take("=")
                rhs = parse_expression(module)
                take(";")
                module.assigns.append((lhs, rhs))
            else:
                name = take()[1]
                pins = {}
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = parse_expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.insts.append((keyword, name, pins))
        modules[module.name] = module
    return modules


def lef_directions():
    directions = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))
    if not files:
        fail(f"no cell LEF under {PLATFORM}/lef")
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and macro and pin:
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# KIT MODELS
def kit_models(out_dir):
    source_dir = os.path.join(PLATFORM, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(f"no cell models under {source_dir}")
    out = os.path.join(out_dir, "asap7_cells.v")
    if os.path.isfile(out) and all(os.path.getmtime(out) > os.path.getmtime(s) for s in sources + [__file__]):
        return out

    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(model_without_timing(match.group(0)))

    with open(out + ".tmp", "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n\n")
        for flavour in FLAVOURS:
            for module in modules:
                handle.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n\n")
    os.replace(out + ".tmp", out)
    return out


def model_without_timing(module):
    # The timing checks drive the delayed_* copies of the inputs. Without them the copies are plain
    # wires, so the specify block goes and each copy is assigned from its pin.
    module = re.sub(r"^\s*specify.*?endspecify\s*$", "", module, flags=re.S | re.M)
    inputs = [pin for line in re.findall(r"^\s*input\s+([^;]+);", module, re.M) for pin in re.split(r"\s*,\s*", line.strip())]
    declared = [pin for pin in inputs if re.search(rf"\bdelayed_{pin}\b", module)]
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(declared))
    module = re.sub(r"(\bbuf\s*)(\(\s*Q\w*\s*,\s*int_fwire_IQ\w*\s*\))", rf"\1#({OUTPUT_DELAY}) \2", module)
    if declared and "// Function" not in module:
        fail("a kit model with timing checks has no '// Function' mark to put its input copies at")
    return module.replace("\t// Function", assigns + "\t// Function", 1)


# SIMULATION
def icarus(out_dir, top, sources, includes, plusargs, log_name, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    image = os.path.join(out_dir, f"{log_name}.vvp")
    compile_log = os.path.join(out_dir, f"{log_name}.compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-I{d}" for d in includes] + sources
    with open(compile_log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"iverilog ran past {timeout} s, see {compile_log}")
    if status != 0:
        print(open(compile_log).read()[-4000:])
        fail(f"iverilog stopped with exit {status}, see {compile_log}")

    run_log = os.path.join(out_dir, f"{log_name}.log")
    command = ["vvp", "-n", image] + plusargs
    with open(run_log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {timeout} s, see {run_log}")
    return open(run_log).read().splitlines()


def verdict(lines, word, run_log):
    for line in lines:
        print(line)
    ends = [line for line in lines if line.startswith(word + " ")]
    if not ends:
        fail(f"the testbench printed no verdict, see {run_log}")
    if ends[-1] != word + " PASS" or any(line.startswith(word + " FAIL") for line in lines):
        fail(f"{word.lower()} failed, see {run_log}")
