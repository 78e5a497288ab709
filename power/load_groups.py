# Register groups and macro enables of the RTL

import json
import os
import re
import sys

from pyosys import libyosys as ys

MACRO_PINS = {
    "fakeram_256x128": {"clk": ["ce_in", "we_in"]},
    "fakeram_256x64": {"clk": ["ce_in", "we_in"]},
    "fakeregfile_64x64": {"wclk": ["wen_in"], "rclk": ["ren_in"]},
}
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"
TAG = ys.IdString("\\power_register")


def identifier(name):
    return ys.IdString(name if name.startswith(("\\", "$")) else "\\" + name)


def parameter(cell, name, default=None):
    key = identifier(name)
    if not cell.hasParam(key):
        return default
    return cell.getParam(key).as_int()


def port(cell, name):
    key = identifier(name)
    return cell.getPort(key) if cell.hasPort(key) else None


class BitMap:
    """Union of the bits that the module's connections join, with one representative bit each."""

    def __init__(self, module):
        self.parent = {}
        self.bits = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(a, b)

    @staticmethod
    def key(bit):
        if bit.is_wire():
            return (bit.wire.name.str(), bit.offset)
        return ("=", str(bit.data))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    @staticmethod
    def rank(bit):
        if not bit.is_wire():
            return 3
        if bit.wire.port_input or bit.wire.port_output:
            return 2
        return 1 if bit.wire.name.str().startswith("\\") else 0

    def join(self, a, b):
        for bit in (a, b):
            self.bits.setdefault(self.key(bit), bit)
        root_a, root_b = self.find(self.key(a)), self.find(self.key(b))
        if root_a == root_b:
            return
        if self.rank(self.bits[root_a]) < self.rank(self.bits[root_b]):
            root_a, root_b = root_b, root_a
        self.parent[root_b] = root_a

    def __call__(self, bit):
        key = self.find(self.key(bit))
        return self.bits.get(key, bit)

    def keys(self, signal):
        return [self.find(self.key(bit)) for bit in signal.to_sigbit_vector()]


def register_name(name):
    """The instance path and variable of a flop's name, without its indices and struct members."""
    kept = []
    for part in name.split("."):
        kept.append(part)
        if not part.startswith("u_"):
            break
    return re.sub(r"\[.*$", "", ".".join(kept))


def fail(message):
    print(f"load-groups: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: yosys -y load_groups.py -- SOURCE_COPY OUT_DIR")
    source, out = sys.argv[1], sys.argv[2]
    description = json.load(open(os.path.join(source, "design.json")))
    rtl = [os.path.join(source, path) for path in description["files"]]
    models = [os.path.join(source, "tb", "models", f"{name}.sv") for name in MACRO_PINS]
    models.append(os.path.join(source, "tb", f"{CLOCK_GATE_CELL}.sv"))
    for path in rtl + models:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(out, exist_ok=True)

    # Elaborate and flatten, with the macros and the clock-gate cell as black boxes
    design = ys.Design()
    ys.run_pass("read_verilog -sv -lib " + " ".join(models), design)
    ys.run_pass(f"read_slang --no-implicit-memories --top {description['top']} " + " ".join(rtl), design)
    for command in ["hierarchy -top " + description["top"], "proc", "flatten", "opt_clean"]:
        ys.run_pass(command, design)
    module = design.top_module()

    # Tag each flop with the register it holds. The tag is set before opt_dff splits flops by
    # enable, because the slices keep the attribute but get new names.
    untagged = []
    for cell in module.cells_.values():
        if not cell.is_builtin_ff():
            continue
        name = cell.name.str()
        if not name.startswith("$driver$"):
            untagged.append(name)
            continue
        cell.set_string_attribute(TAG, register_name(name[len("$driver$"):]))
    if untagged:
        fail(f"{len(untagged)} flops have no register name, such as {untagged[0]}")

    # Expand arrays into flops and extract each flop's load enable
    for command in ["memory_map", "simplemap t:$bwmux", "demuxmap", "opt_expr -mux_undef -mux_bool -fine",
                    "opt -full", "opt_dff", "opt_clean"]:
        ys.run_pass(command, design)
    module = design.top_module()
    bitmap = BitMap(module)

    # Find the driver of every bit, to trace clocks back through the clock gates
    drivers = {}
    for cell in module.cells_.values():
        for port_name, signal in cell.connections_.items():
            if cell.output(port_name):
                for key in bitmap.keys(signal):
                    drivers[key] = (cell, port_name.str())

    def root_clock(bit):
        for _ in range(16):
            bit = bitmap(bit)
            if bit.is_wire() and bit.wire.port_input:
                return bit.wire.name.str().lstrip("\\")
            driver = drivers.get(bitmap.find(bitmap.key(bit)))
            if driver is None or driver[0].type.str() != "\\" + CLOCK_GATE_CELL:
                return None
            bit = port(driver[0], "CLK").as_bit()
        return None

    def bit_name(bit):
        bit = bitmap(bit)
        if not bit.is_wire():
            return str(bit.data)
        name = bit.wire.name.str().lstrip("\\")
        return name if bit.wire.width == 1 else f"{name}[{bit.offset}]"

    # Collect each register's flops by clock and by whether they have a load enable
    groups = {}
    for cell in module.cells_.values():
        if not cell.is_builtin_ff():
            continue
        kind = cell.type.str()
        register = cell.get_string_attribute(TAG)
        width = parameter(cell, "WIDTH")
        clock = port(cell, "CLK")
        if clock is None or not register:
            fail(f"flop {cell.name.str()} ({kind}) has no clock or register name")
        clock_bit = bitmap(clock.as_bit())
        terms = []
        enable = port(cell, "EN")
        if enable is not None:
            terms.append((bitmap(enable.as_bit()), parameter(cell, "EN_POLARITY", 1)))
            reset = port(cell, "SRST")
            if kind == "$sdffe" and reset is not None:
                terms.append((bitmap(reset.as_bit()), parameter(cell, "SRST_POLARITY", 1)))
        key = (register, bit_name(clock_bit), bool(terms))
        group = groups.setdefault(key, {"register": register, "clock_net": key[1], "clock_bit": clock_bit,
                                        "enabled": bool(terms), "bits": 0, "kinds": set(), "terms": {}})
        group["bits"] += width
        group["kinds"].add(kind)
        for bit, polarity in terms:
            group["terms"][(bit_name(bit), polarity)] = (bit, polarity)

    # Expose each group's load condition and clock on wires of their own
    records = []
    for index, key in enumerate(sorted(groups)):
        group = groups[key]
        domain = root_clock(group["clock_bit"])
        if domain is None:
            fail(f"the clock of {group['register']} ({group['clock_net']}) traces to no clock port")
        clock_wire = module.addWire(identifier(f"power_clock_{index}"), 1)
        module.connect(ys.SigSpec(clock_wire), ys.SigSpec(group["clock_bit"], 1))
        load_wire = module.addWire(identifier(f"power_load_{index}"), 1)
        if group["enabled"]:
            condition = ys.SigSpec()
            for term_index, (bit, polarity) in enumerate(group["terms"].values()):
                if polarity:
                    condition.append(ys.SigSpec(bit, 1))
                else:
                    inverted = module.addWire(identifier(f"power_term_{index}_{term_index}"), 1)
                    module.addNot(ys.IdString(f"$power_not_{index}_{term_index}"), ys.SigSpec(bit, 1),
                                  ys.SigSpec(inverted))
                    condition.append(ys.SigSpec(inverted))
            module.addReduceOr(ys.IdString(f"$power_or_{index}"), condition, ys.SigSpec(load_wire))
        else:
            module.connect(ys.SigSpec(load_wire), ys.SigSpec(ys.State.S1, 1))
        records.append({"index": index, "register": group["register"], "clock_net": group["clock_net"],
                        "domain": domain, "enabled": group["enabled"], "rtl_bits": group["bits"],
                        "kinds": sorted(group["kinds"]), "conditions": len(group["terms"])})

    # Expose each macro's clock and enables
    macros = []
    for cell in module.cells_.values():
        cell_type = cell.type.str().lstrip("\\")
        if cell_type not in MACRO_PINS:
            continue
        instance = cell.name.str().lstrip("\\")
        for clock_pin, enables in MACRO_PINS[cell_type].items():
            index = len(macros)
            domain = root_clock(port(cell, clock_pin).as_bit())
            if domain is None:
                fail(f"the {clock_pin} pin of {instance} traces to no clock port")
            for pin in [clock_pin] + enables:
                wire = module.addWire(identifier(f"power_macro_{index}_{pin}"), 1)
                module.connect(ys.SigSpec(wire), port(cell, pin))
            macros.append({"index": index, "instance": instance, "cell": cell_type, "pin": clock_pin,
                           "enables": enables, "domain": domain})
    if not macros:
        fail("no macro found")

    # Write the design for the counting run
    design_file = os.path.join(out, "load_design.v")
    ys.run_pass(f"write_verilog -noattr {design_file}", design)
    text = open(design_file).read()
    with open(design_file, "w") as handle:
        handle.write(f"// generated by power/load_groups.py from {source}\n" + text)
    with open(os.path.join(out, "load_groups.json"), "w") as handle:
        json.dump({"generator": "power/load_groups.py", "top": description["top"], "groups": records,
                   "macros": macros}, handle, indent=1)
    enabled = [record for record in records if record["enabled"]]
    print(f"load-groups: {len(records)} register groups, {len(enabled)} with a load enable "
          f"({sum(record['rtl_bits'] for record in enabled)} of {sum(record['rtl_bits'] for record in records)} bits), "
          f"{len(macros)} macro clock pins, design in {design_file}")


main()
