import json
import sys

# a sign-off report whose power total is scaled, for the breakdown's sum check
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= float(sys.argv[2])
json.dump(report, sys.stdout)
