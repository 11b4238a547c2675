import argparse
import re
import sys


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for record in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, rest = record.split(None, 1)
        routed = rest.find("+ ROUTED")
        nets[name.replace("\\", "")] = " ".join(rest[routed:].split()) if routed >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--renamed")
    parser.add_argument("--list")
    options = parser.parse_args()

    renamed = {}
    if options.renamed:
        for line in open(options.renamed):
            words = line.split()
            if len(words) == 2:
                renamed[words[0].replace("\\", "")] = words[1].replace("\\", "")
    base = read_nets(options.base)
    changed = read_nets(options.changed)

    rerouted = []
    removed = []
    for name, wires in base.items():
        now = renamed.get(name, name)
        if now not in changed:
            removed.append(name)
        elif changed[now] != wires:
            rerouted.append(now)
    known = {renamed.get(name, name) for name in base}
    added = sorted(name for name in changed if name not in known)

    if options.list:
        with open(options.list, "w") as stream:
            for kind, names in (("rerouted", rerouted), ("added", added), ("removed", removed)):
                for name in sorted(names):
                    stream.write(f"{kind} {name}\n")
    print(f"nets rerouted {len(rerouted)}, added {len(added)}, removed {len(removed)}, of {len(base)} in the base")
    return 1 if removed else 0


if __name__ == "__main__":
    sys.exit(main())
