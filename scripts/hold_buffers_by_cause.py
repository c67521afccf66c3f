#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HOLD = re.compile(r"(hold|port_pad)\d+$")
CAUSES = ["scan link, one leaf", "scan link, two leaves", "port input", "port output", "register to register",
          "SRAM pin", "scan link and register"]


def fail(message):
    sys.exit(f"hold buffers by cause: FAIL {message}")


def read_masters(paths):
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    masters[name] = {"area": None, "outputs": set(), "block": False}
                elif name and fields[0] == "CLASS" and fields[1:2] == ["BLOCK"]:
                    masters[name]["block"] = True
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                elif name and pin and fields[0] == "DIRECTION" and fields[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = pin = None
    return masters


def read_def(path):
    components = {}
    nets = {}
    section = None
    record = ""
    collecting = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                record += line
                if record.rstrip().endswith(";"):
                    fields = record.split()
                    record = ""
                    components[fields[1].replace("\\", "")] = fields[2]
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = []
                collecting = True
            if not collecting:
                continue
            head = line.split(" + ")[0] if " + " in line else line
            if line.lstrip().startswith("+"):
                head = ""
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[name].append((owner.replace("\\", ""), pin))
            if " + " in line or line.lstrip().startswith("+") or line.rstrip().endswith(";"):
                collecting = False
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("-o", "--output", required=True, help="RST table to write")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef)
        components, nets = read_def(arguments.def_file)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")

    # CONNECTIVITY
    driver = {}
    sinks = collections.defaultdict(list)
    pin_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                continue
            if owner not in components:
                fail(f"net {net} names unknown instance {owner}")
            master = masters.get(components[owner])
            if master is None:
                fail(f"master {components[owner]} of {owner} is in no LEF given")
            if pin in master["outputs"]:
                driver[net] = (owner, pin)
            else:
                sinks[net].append((owner, pin))
        if net not in driver and any(owner == "PIN" for owner, _ in terminals):
            driver[net] = ("PIN", next(pin for owner, pin in terminals if owner == "PIN"))

    def is_flop(instance):
        return components[instance].startswith(("SDF", "DFF"))

    def is_buffer(instance):
        return instance != "PIN" and components[instance].startswith(("BUF", "INV", "HB"))

    def output_net(instance):
        for pin in masters[components[instance]]["outputs"]:
            if (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    # Walk back through buffers and inverters to the launching pin, forward to the capturing pins.
    def source(instance):
        while True:
            net = pin_net.get((instance, "A"))
            if net is None or net not in driver:
                fail(f"{instance} has no driven input")
            owner, pin = driver[net]
            if owner == "PIN" or not is_buffer(owner):
                return owner, pin
            instance = owner

    def targets(instance):
        found = []
        pending = [instance]
        while pending:
            net = output_net(pending.pop())
            for owner, pin in sinks.get(net, []):
                if owner == "PIN" or not is_buffer(owner):
                    found.append((owner, pin))
                else:
                    pending.append(owner)
            found.extend(("PIN", owner_pin) for owner, owner_pin in nets.get(net, []) if owner == "PIN")
        return found

    cells = collections.Counter()
    area = collections.Counter()
    examples = {}
    holds = [name for name in components if HOLD.match(name)]
    if not holds:
        fail(f"{arguments.def_file}: no hold buffers named hold<N> or port_pad<N>")
    for name in holds:
        launch, launch_pin = source(name)
        capture = targets(name)
        if not capture:
            fail(f"{name} drives nothing")
        capture_kinds = set()
        for owner, pin in capture:
            if owner == "PIN":
                capture_kinds.add("port output")
            elif masters[components[owner]]["block"]:
                capture_kinds.add("SRAM pin")
            elif is_flop(owner) and pin == "SI":
                capture_kinds.add("scan")
            else:
                capture_kinds.add("functional")
        if launch == "PIN":
            cause = "port input"
        elif "port output" in capture_kinds:
            cause = "port output"
        elif masters[components[launch]]["block"] or "SRAM pin" in capture_kinds:
            cause = "SRAM pin"
        elif capture_kinds == {"scan"}:
            if not is_flop(launch):
                fail(f"{name} sits on a scan link launched by {launch} ({components[launch]})")
            clocks = {pin_net.get((owner, "CLK")) for owner, _ in capture}
            cause = "scan link, one leaf" if clocks == {pin_net.get((launch, "CLK"))} else "scan link, two leaves"
        elif "scan" not in capture_kinds:
            cause = "register to register"
        else:
            cause = "scan link and register"
        cells[cause] += 1
        area[cause] += masters[components[name]]["area"]
        examples.setdefault(cause, f"{launch}/{launch_pin} -> {name} -> {capture[0][0]}/{capture[0][1]}")

    lines = [".. list-table:: Hold buffers by cause", "   :header-rows: 1", "",
             "   * - Cause", "     - Buffers", "     - Area (um2)", "     - Example"]
    for cause in CAUSES:
        lines += [f"   * - {cause}", f"     - {cells[cause]:,}", f"     - {area[cause]:,.1f}",
                  f"     - ``{examples.get(cause, '')}``" if cause in examples else "     -"]
    lines += ["   * - total", f"     - {sum(cells.values()):,}", f"     - {sum(area.values()):,.1f}", "     -"]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"hold buffers by cause: {len(holds)} buffers, {sum(area.values()):.1f} um2, "
          + ", ".join(f"{cause} {cells[cause]}" for cause in CAUSES), file=sys.stderr)


if __name__ == "__main__":
    main()
