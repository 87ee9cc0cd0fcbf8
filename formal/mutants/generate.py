import os
import re
import shutil
import sys

rtl, work = sys.argv[1:3]

# MUTATIONS
# Each mutation is the exact text of one RTL line and its mutated form. The
# mutated form can be overridden from the environment to show that a real
# behaviour change makes the proof fail.
AHB_ORIGINAL = "end else if (ready && !recovering_sync) begin"
AHB_MUTATED = os.environ.get("AHB_CORE_MUTATION", "end else if (ready && 1'b1) begin")
SLOTS_ORIGINAL = "assign accept = desc_done_valid && desc_done_ready;"
SLOTS_MUTATED = os.environ.get("XLAT_SLOTS_MUTATION", "assign accept = 1'b1 && desc_done_ready;")


def fail(message):
    sys.exit(f"generate.py: {message}")


def read(name):
    with open(os.path.join(rtl, name)) as handle:
        return handle.read()


def write(name, text):
    with open(os.path.join(work, name), "w") as handle:
        handle.write(text)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: expected exactly one '{old}', found {count}")
    return text.replace(old, new)


def find_line(text, original, mutated, where):
    if original == mutated:
        fail(f"{where}: mutated text equals the original")
    hits = [n for n, line in enumerate(text.splitlines()) if line.strip() == original]
    if len(hits) != 1:
        fail(f"{where}: expected exactly one line '{original}', found {len(hits)}")
    print(f"{where}:{hits[0] + 1}: '{original}' -> '{mutated}'")
    return hits[0]


def mutate(text, original, mutated, where):
    n = find_line(text, original, mutated, where)
    lines = text.splitlines()
    indent = lines[n][:len(lines[n]) - len(lines[n].lstrip())]
    lines[n] = indent + mutated
    return "\n".join(lines) + "\n"


def declaration(width, name):
    return f"logic {width} {name}" if width else f"logic {name}"


def before_endmodule(text, extra):
    end = text.rstrip().rfind("endmodule")
    return text[:end] + extra + "\n" + text[end:]


def ports(text, module):
    start = text.index(f"module {module} (")
    header = text[start:text.index(");", start)]
    found = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    declared = len(re.findall(r"\b(input|output|inout)\b", header))
    if len(found) != declared:
        fail(f"{module}: parsed {len(found)} of {declared} port declarations")
    return found


# RTL COPIES
for name in ("glen_pkg.sv", "glen_sync.sv", "glen_ahb_slave.sv", "glen_ahb_core.sv",
             "glen_ahb_regs.sv", "glen_xlat_arbiter.sv", "glen_clock_gate.sv"):
    shutil.copy(os.path.join(rtl, name), work)

# AHB CORE MUTANT
core = read("glen_ahb_core.sv")
mutant = mutate(core, AHB_ORIGINAL, AHB_MUTATED, "glen_ahb_core.sv")
mutant = replace_once(mutant, "module glen_ahb_core (", "module glen_ahb_core_mutant (", "glen_ahb_core.sv")
write("ahb_core_mutant.sv", mutant)

regs = read("glen_ahb_regs.sv")
regs = replace_once(regs, "module glen_ahb_regs (", "module glen_ahb_regs_mutant (", "glen_ahb_regs.sv")
regs = replace_once(regs, "glen_ahb_core u_core", "glen_ahb_core_mutant u_core", "glen_ahb_regs.sv")
write("ahb_regs_mutant.sv", regs)

# AHB MITER
# Both copies share every input and every output is compared at every step.
regs_ports = ports(read("glen_ahb_regs.sv"), "glen_ahb_regs")
inputs = [(width, name) for direction, width, name in regs_ports if direction == "input"]
outputs = [(width, name) for direction, width, name in regs_ports if direction == "output"]
for clock in ("hclk", "clk_core"):
    if ("", clock) not in inputs:
        fail(f"glen_ahb_regs: no input {clock}")

miter = ["module glen_ahb_regs_miter ("]
miter.append(",\n".join(f"  input {declaration(width, name)}" for width, name in inputs))
miter.append(");")
for width, name in outputs:
    miter.append(f"  {declaration(width, 'gold_' + name)}, mutant_{name};")
for tag, module in (("gold", "glen_ahb_regs"), ("mutant", "glen_ahb_regs_mutant")):
    connections = [f"    .{name} ({name})" if direction == "input" else f"    .{name} ({tag}_{name})"
                   for direction, width, name in regs_ports]
    miter.append(f"\n  {module} u_{tag} (\n" + ",\n".join(connections) + "\n  );")
miter.append("\n  clock_rule u_clocks (.hclk (hclk), .clk_core (clk_core));")
miter.append("\n  always_comb begin")
for width, name in outputs:
    miter.append(f"    assert (gold_{name} == mutant_{name});")
miter.append("  end")
miter.append("endmodule")
write("ahb_miter.sv", "\n".join(miter) + "\n")

# XLAT SLOTS INVARIANT
# The proof compares the two accept guards inside the original module, which
# is enough only while accept feeds nothing but the REPORT exit. The check
# below stops the run if the RTL uses accept anywhere else.
slots = read("glen_xlat_slots.sv")
uses = [line.strip() for line in slots.splitlines() if re.search(r"\baccept\b", line)]
expected = ["logic        accept;", "if (accept && report_slot == 3'(s)) begin", SLOTS_ORIGINAL]
if uses != expected:
    fail(f"glen_xlat_slots.sv: accept is used as {uses}, expected {expected}")
if not SLOTS_MUTATED.startswith("assign accept ="):
    fail("glen_xlat_slots.sv: the mutation must assign accept")
find_line(slots, SLOTS_ORIGINAL, SLOTS_MUTATED, "glen_xlat_slots.sv")

shadow = SLOTS_MUTATED.replace("assign accept =", "assign accept_mutant =", 1)
invariant = f"""
  // MUTANT GUARD
  logic accept_mutant;
  {shadow}

  // REPORT INVARIANT
  // A slot in REPORT is the one on the completion port, and there the two
  // guards of the REPORT exit agree.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (slot_state[s] == REPORT) begin
        assert (desc_done_valid && report_slot == 3'(s));
        assert ((accept && report_slot == 3'(s)) == (accept_mutant && report_slot == 3'(s)));
      end
    end
  end
"""
write("slots_checked.sv", before_endmodule(slots, invariant))

# The negative control claims that no slot is ever in REPORT with a report
# pending, which fails if REPORT is reachable.
negative = """
  // REPORT REACHED
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (slot_state[s] == REPORT) begin
        assert (!desc_done_valid);
      end
    end
  end
"""
write("slots_negative.sv", before_endmodule(slots, negative))
