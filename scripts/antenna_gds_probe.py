# Probe layouts for the GDS antenna check
#
# Writes small GDS files on the kit's layers, each a 0.2 um2 gate (poly over
# diffusion) joined by licon1, li1 and mcon to a 200 um met1 wire, whose
# side area over the gate area is about 715 against the met1 limit of 400:
#   bad_met1.gds    the wire alone, which the check must flag on met1;
#   good_diode.gds  a 1 um2 diffusion joined to the wire on met1, which
#                   raises the limit to about 3,000, so the check passes;
#   bad_late.gds    the same diffusion joined only through met2, which does
#                   not count on met1, so the check must flag met1 again.
# Each file also has a lone shape on every other layer of the kit, away
# from the rest, since the check wants every layer present.
# Run with klayout -b -r scripts/antenna_gds_probe.py -rd out=FOLDER.

import os

import klayout.db as kdb

out = globals().get("out") or os.environ.get("PROBE_OUT", "")
if not out:
    raise SystemExit("antenna_gds_probe: give -rd out=FOLDER")
os.makedirs(out, exist_ok=True)

LAYERS = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20),
          "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
          "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20)}


def write(name, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PROBE")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(x0, y0, x1, y1))

    # Gate: 1 um of diffusion under a 0.2 um poly strip, contacted on the poly
    box("diff", 0, 0, 1, 1)
    box("poly", 0.4, -0.2, 0.6, 1.5)
    box("poly", 0.3, 1.3, 0.7, 1.7)
    box("licon1", 0.415, 1.415, 0.585, 1.585)
    box("li1", 0.3, 1.3, 0.7, 1.7)
    box("mcon", 0.415, 1.415, 0.585, 1.585)
    box("met1", 0.3, 1.3, 200.3, 1.44)
    # A lone shape on every layer far from the rest, since the check wants
    # each layer present
    for index, layer in enumerate(LAYERS):
        box(layer, 300 + 5 * index, 0, 301 + 5 * index, 1)
    if diode:
        # A 1 um2 diffusion contacted up to met1
        box("diff", 10, 5, 11, 6)
        box("licon1", 10.415, 5.415, 10.585, 5.585)
        box("li1", 10.3, 5.3, 10.7, 5.7)
        box("mcon", 10.415, 5.415, 10.585, 5.585)
        if diode == "met1":
            box("met1", 10.3, 1.3, 10.44, 5.7)
        else:
            # Its own met1 island, joined to the wire by met2
            box("met1", 10.3, 3.0, 10.44, 5.7)
            box("via", 10.305, 3.1, 10.455, 3.25)
            box("met2", 10.2, 1.1, 10.54, 3.35)
            box("via", 10.305, 1.32, 10.455, 1.47)
            box("met1", 10.25, 1.3, 10.5, 1.6)
    layout.write(os.path.join(out, name))
    print(f"antenna_gds_probe: wrote {os.path.join(out, name)}")


write("bad_met1.gds", None)
write("good_diode.gds", "met1")
write("bad_late.gds", "met2")
