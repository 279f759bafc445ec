# -----------------------------------------------------------------------------
# scan_flush.py : netlist preparation and shift trace check
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

module_pattern = re.compile(r"^module\s+([\w$]+)", re.M)
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
declaration_words = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
                     "supply1", "tri", "logic"}


def modules_of(text):
    """Module name to the masters instantiated in it, with their counts."""
    modules = {}
    bodies = re.split(r"^endmodule", text, flags=re.M)
    for body in bodies:
        match = module_pattern.search(body)
        if not match:
            continue
        masters = {}
        empty = {}
        for instance in instance_pattern.finditer(body[match.end():]):
            master = instance.group(1)
            if master in declaration_words:
                continue
            masters[master] = masters.get(master, 0) + 1
            empty[master] = empty.get(master, True) and instance.group(3) is not None
        modules[match.group(1)] = (masters, empty)
    return modules


# -----------------------------------------------------------------------------
# Netlist preparation
# -----------------------------------------------------------------------------


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    sources = [pathlib.Path(path) for path in arguments.netlists]
    texts = [source.read_text() for source in sources]

    # Break one chain at its scan input in the level's own netlist
    if arguments.broken_chain is not None:
        bit = arguments.broken_chain
        pattern = re.compile(rf"(?<![\w\\.]){re.escape(f'scan_in[{bit}]')}(?=\s*[),}}])")
        texts[0], count = pattern.subn("1'b0", texts[0])
        if count == 0:
            raise SystemExit(f"break: scan_in[{bit}] drives no instance pin in {sources[0]}")
        print(f"break: scan_in[{bit}] replaced by 1'b0 at {count} pin(s) of {sources[0].name}")

    # Copies named after the module that each netlist holds
    netlists = []
    designs = {}
    (out / "netlists").mkdir(exist_ok=True)
    for source, text in zip(sources, texts):
        modules = modules_of(text)
        if not modules:
            raise SystemExit(f"no module in {source}")
        for name in modules:
            if name in designs:
                raise SystemExit(f"module {name} defined twice, again in {source}")
        designs.update(modules)
        target = out / "netlists" / f"{next(iter(modules))}.v"
        target.write_text(text)
        netlists.append(target)
        print(f"netlist {source} as {target}")
    if arguments.level not in designs:
        raise SystemExit(f"module {arguments.level} not found in {sources[0]}")

    # Cells without a model
    models = set()
    for path in arguments.models:
        models.update(module_pattern.findall(pathlib.Path(path).read_text()))
    stubs = []
    for name, (masters, empty) in designs.items():
        for master in masters:
            if master in models or master in designs or master in stubs:
                continue
            if not empty[master]:
                raise SystemExit(f"no model for {master}, instantiated with connections in {name}")
            stubs.append(master)
    (out / "physical_cells.v").write_text("".join(f"module {master} ();\nendmodule\n" for master in stubs))
    print(f"physical cells without pins: {' '.join(stubs) or 'none'}")

    # Scan flops through the hierarchy
    def scan_flops(name):
        masters, _ = designs[name]
        total = 0
        for master, count in masters.items():
            if re.match(r"SDF[HL]x\d+_ASAP7_75t_", master):
                total += count
            elif master in designs:
                total += count * scan_flops(master)
        return total

    flops = scan_flops(arguments.level)
    for name, (masters, _) in sorted(designs.items()):
        used = sum(count for children, _ in designs.values() for child, count in children.items()
                   if child == name)
        print(f"module {name:20s} {sum(masters.values()):7d} instances  {scan_flops(name):6d} scan flops  "
              f"{used if used else 1} instance(s)")

    level_text = texts[0]
    width = re.search(rf"^module\s+{arguments.level}\b.*?^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", level_text,
                      re.S | re.M)
    if width is None:
        raise SystemExit(f"no scan_in bus on {arguments.level}")
    chains = int(width.group(1)) + 1
    if flops == 0:
        raise SystemExit(f"{arguments.level} holds no scan flop")
    (out / "design.env").write_text(f"CHAINS={chains}\nSCAN_FLOPS={flops}\n"
                                    f"NETLISTS=\"{' '.join(str(path) for path in netlists)}\"\n")
    print(f"{arguments.level}: {chains} chains, {flops} scan flops")


# -----------------------------------------------------------------------------
# Trace check
# -----------------------------------------------------------------------------


def read_trace(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains \
                or not set(fields[0] + fields[1]) <= {"0", "1"}:
            raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
        for chain in range(chains):
            inputs[chain].append(fields[0][chains - 1 - chain])
            outputs[chain].append(fields[1][chains - 1 - chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(shifted, seen, window):
    """The smallest delay at which the output repeats the input to the end
    of the trace, over at least the window, with the polarity seen."""
    cycles = len(shifted)
    tail = seen[cycles - window:]
    for polarity, reference in ((0, shifted), (1, invert(shifted))):
        found = []
        start = reference.find(tail)
        while start >= 0:
            delay = cycles - window - start
            if seen[delay:] == reference[:cycles - delay]:
                found.append(delay)
            start = reference.find(tail, start + 1)
        if found:
            return min(found), polarity
    return None


def check(arguments):
    traces = [read_trace(path, arguments.chains) for path in arguments.traces]
    cycles = min(len(inputs[0]) for inputs, _ in traces)
    if cycles < arguments.flops + arguments.window:
        raise SystemExit(f"a trace holds {cycles} cycles, {arguments.flops + arguments.window} needed")

    failures = 0
    total = 0
    print(f"{'chain':>5s}  {'length':>6s}  {'output':8s}  result")
    for chain in range(arguments.chains):
        results = [measure(inputs[chain], outputs[chain], arguments.window) for inputs, outputs in traces]
        problems = []
        if any(result is None for result in results):
            problems.append("output never repeats the input")
        elif len(set(results)) != 1:
            problems.append(f"start states give lengths {sorted(result[0] for result in results)}")
        length = results[0][0] if results[0] else None
        polarity = results[0][1] if results[0] else None
        if length == 0:
            problems.append("no flop between scan_in and scan_out")
        if length is not None and polarity != length % 2:
            problems.append("polarity does not follow the flop count")
        if problems:
            failures += 1
        else:
            total += length
        shown = "-" if length is None else str(length)
        output = "-" if polarity is None else ("inverted" if polarity else "direct")
        print(f"{chain:5d}  {shown:>6s}  {output:8s}  {'FAIL  ' + ', '.join(problems) if problems else 'PASS'}")

    print(f"{total} flops on passing chains, {arguments.flops} scan flops in the netlist")
    covered = total == arguments.flops
    if not failures and not covered:
        print("FAIL  the chains do not hold every scan flop exactly once")
    verdict = "PASS" if not failures and covered else "FAIL"
    print(f"SCAN FLUSH {verdict}  {arguments.chains - failures} of {arguments.chains} chains pass, "
          f"{cycles} cycles, {len(traces)} start states")
    return 0 if verdict == "PASS" else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_parser = commands.add_parser("prepare")
prepare_parser.add_argument("--level", required=True)
prepare_parser.add_argument("--out", required=True)
prepare_parser.add_argument("--break", dest="broken_chain", type=int)
prepare_parser.add_argument("--models", nargs="+", required=True)
prepare_parser.add_argument("netlists", nargs="+")
check_parser = commands.add_parser("check")
check_parser.add_argument("--chains", type=int, required=True)
check_parser.add_argument("--flops", type=int, required=True)
check_parser.add_argument("--window", type=int, required=True)
check_parser.add_argument("traces", nargs="+")
arguments = parser.parse_args()

if arguments.command == "prepare":
    prepare(arguments)
else:
    sys.exit(check(arguments))
