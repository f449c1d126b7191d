import re
import sys

netlist, cell, pin, other = sys.argv[1:]
text = open(netlist).read()
instance = re.compile(r"^\s*%s\s+(\S+)\s*\((.*?)\);" % re.escape(cell), re.M | re.S).search(text)
if not instance:
    sys.exit("no instance of %s in %s" % (cell, netlist))
body = instance.group(2)
connections = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S))
if pin not in connections or other not in connections:
    sys.exit("%s %s has no pins %s and %s" % (cell, instance.group(1), pin, other))
if connections[pin] == connections[other]:
    sys.exit("%s and %s of %s are already on one net" % (pin, other, instance.group(1)))

# Tie the pin to its neighbour's net, so the gate computes another function.
damaged = body.replace(".%s(%s)" % (pin, connections[pin]), ".%s(%s)" % (pin, connections[other]), 1)
text = text[:instance.start(2)] + damaged + text[instance.end(2):]
open(netlist, "w").write(text)
print("damaged %s: %s moved from %s to %s" % (instance.group(1), pin, connections[pin].strip(), connections[other].strip()))
