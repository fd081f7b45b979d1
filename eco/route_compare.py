import re
import sys
from pathlib import Path

BLOCKS = re.compile(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|PINPROPERTIES|BLOCKAGES|"
                    r"SLOTS|FILLS|SPECIALNETS|NETS|SCANCHAINS|GROUPS|PROPERTYDEFINITIONS|"
                    r"COMPONENTMASKSHIFT|STYLES|BEGINEXT)\b")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
SHOWN = 20


def read_def(path):
    """Sections by name, each a list of lines; the nets by name."""
    sections = {"header": []}
    nets = {}
    block = None
    statement = []
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if block is None:
                match = BLOCKS.match(line)
                if match:
                    block = match.group(1)
                    sections[block] = [line]
                else:
                    sections["header"].append(line)
                continue
            if line.startswith("END " + block):
                sections[block].append(line)
                block = None
                continue
            if block != "NETS":
                sections[block].append(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = statement[0].split()[1]
                nets[name] = "\n".join(statement)
                statement = []
    return sections, nets


def connections(text):
    return " ".join(WIRING.split(text)[0].rstrip(" ;").split())


def main():
    work = Path(sys.argv[1])
    routed = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    routed_set = set(routed)
    details = []
    results = {}

    before_sections, before_nets = read_def(work / "before.def")
    after_sections, after_nets = read_def(work / "after.def")

    # every section but the nets
    changed_sections = []
    for name in sorted(set(before_sections) | set(after_sections)):
        if name == "NETS":
            continue
        if before_sections.get(name) != after_sections.get(name):
            changed_sections.append(name)
            details.append(f"section {name} differs")
    results["sections_changed"] = len(changed_sections)

    # held nets keep their whole statement, wiring included
    names = set(before_nets) | set(after_nets)
    held = [name for name in sorted(names) if name not in routed_set]
    held_changed = [name for name in held if before_nets.get(name) != after_nets.get(name)]
    results["held_nets"] = len(held)
    results["held_nets_changed"] = len(held_changed)
    details += [f"held net changed: {name}" for name in held_changed[:SHOWN]]

    # routed nets keep their connections and gain wiring
    missing = [name for name in routed if name not in before_nets or name not in after_nets]
    reconnected = [name for name in routed if name not in missing
                   and connections(before_nets[name]) != connections(after_nets[name])]
    wired = [name for name in routed if name not in missing and WIRING.search(after_nets[name])]
    open_nets = [name for name in routed if name not in missing and name not in wired
                 and connections(after_nets[name]).count("( ") > 1]
    results["routed_nets_missing"] = len(missing)
    results["routed_nets_reconnected"] = len(reconnected)
    results["routed_nets_wired"] = len(wired)
    results["routed_nets_open"] = len(open_nets)
    details += [f"routed net missing: {name}" for name in missing[:SHOWN]]
    details += [f"routed net reconnected: {name}" for name in reconnected[:SHOWN]]
    details += [f"routed net left open: {name}" for name in open_nets[:SHOWN]]

    # placement status and flags, which the DEF does not carry in full
    before_facts = (work / "before.facts").read_text().splitlines()
    after_facts = (work / "after.facts").read_text().splitlines()
    facts_changed = sorted(set(before_facts) ^ set(after_facts))
    results["facts_changed"] = len(facts_changed)
    details += [f"fact differs: {line}" for line in facts_changed[:SHOWN]]

    # the spliced wiring, record by record, against the router's
    router = Path(sys.argv[3]).read_text().splitlines()
    spliced = (work / "after_wires.txt").read_text().splitlines()
    if len(router) != len(spliced):
        results["splice_mismatches"] = max(len(router), len(spliced))
    else:
        results["splice_mismatches"] = sum(1 for a, b in zip(router, spliced) if a != b)

    (work / "compare.txt").write_text("\n".join(details) + ("\n" if details else ""))
    for key, value in results.items():
        print(key, value)
    failed = (results["sections_changed"] or results["held_nets_changed"] or missing or reconnected
              or open_nets or results["facts_changed"] or results["splice_mismatches"])
    sys.exit(1 if failed else 0)


main()
