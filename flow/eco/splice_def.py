#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL  splice: no {name} section")
    return match


def entries(body):
    found = {}
    for entry in re.findall(r"^\s*-\s.*?;\s*$", body, re.M | re.S):
        name = entry.split()[1]
        found[name] = entry
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF after the edit, with every other net's wiring")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the edited nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    nets = [line.strip() for line in open(args.nets) if line.strip()]

    # Vias that the router made are added to the edited DEF's own.
    edited_vias = section(edited, "VIAS") if re.search(r"^VIAS\s", edited, re.M) else None
    routed_vias = entries(section(routed, "VIAS").group(2)) if re.search(r"^VIAS\s", routed, re.M) else {}
    known = entries(edited_vias.group(2)) if edited_vias else {}
    new_vias = [entry for name, entry in routed_vias.items() if name not in known]
    for name in set(routed_vias) & set(known):
        if " ".join(routed_vias[name].split()) != " ".join(known[name].split()):
            sys.exit(f"FAIL  splice: via {name} differs between the two DEF files")

    routed_nets = entries(section(routed, "NETS").group(2))
    nets_match = section(edited, "NETS")
    edited_nets = entries(nets_match.group(2))
    body = nets_match.group(2)
    for name in nets:
        key = name.replace("[", "\\[").replace("]", "\\]")
        old = edited_nets.get(name) or edited_nets.get(key)
        new = routed_nets.get(name) or routed_nets.get(key)
        if old is None or new is None:
            sys.exit(f"FAIL  splice: net {name} is missing from {'the edited' if old is None else 'the routed'} DEF")
        if "ROUTED" not in new:
            sys.exit(f"FAIL  splice: net {name} has no wiring in the routed DEF")
        body = body.replace(old, new, 1)
    spliced = edited[:nets_match.start(2)] + body + edited[nets_match.end(2):]

    if new_vias:
        if edited_vias:
            count = int(edited_vias.group(1)) + len(new_vias)
            vias_body = edited_vias.group(2) + "\n".join(new_vias) + "\n"
            spliced = (spliced[:edited_vias.start()] + f"VIAS {count} ;\n" + vias_body + "END VIAS"
                       + spliced[edited_vias.end():])
        else:
            sys.exit("FAIL  splice: the edited DEF has no VIAS section for the router's vias")
    open(args.out, "w").write(spliced)
    print(f"splice: {len(nets)} nets spliced, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
