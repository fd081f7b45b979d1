import json
import sys

# prints the [frozen] exceptions of the ECO configuration from the patch report:
# the swept cells, then the added flops
report = json.load(open(sys.argv[1]))
removed = sorted(name for name, master in report['removed_cells'])
added = sorted(report['added_registers'])
print('except = [')
print('  # swept: gates that fed only the replaced read data and interrupt inputs')
for index in range(0, len(removed), 6):
    print('  ' + ', '.join(f'"{name}"' for name in removed[index:index + 6]) + ',')
print('  # added: the new registers, which are new sinks of the clock tree')
for name in added:
    print(f'  "{name}",')
print(']')
