# Cell sites after the pre-route step
#
# Run with --run after flow/pair_synchronizers.py on a placed design. The
# pairing moves cells inside nextpnr only, and a design written without
# routing keeps the sites of the placer, so the sites are written here
# (SITES_OUT) for tools/congestion_map.py --sites.
import json
import os

sites = {}
for name, cell in ctx.cells:
    if cell.bel:
        sites[str(name)] = str(cell.bel)
with open(os.environ["SITES_OUT"], "w") as handle:
    json.dump(sites, handle)
print("write_sites: %d cells written to %s" % (len(sites), os.environ["SITES_OUT"]))
