"""A bad layout for scripts/drc_full.py: one M5 shape 96 by 400 nm, like the lane's clock pin
in the rebuild at RTL 3f22104. Its 96 nm is an even multiple of M5's 24 nm minimum width, which
the deck's M5.W.3 flags and sign-off judges.

    klayout -b -r tests/cases/bad_drc_gds.py -rd out=OUT.gds
"""
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_drc")
m5 = layout.layer(50, 0)
top.shapes(m5).insert(pya.Box(0, 0, 96, 400))
layout.write(out)  # noqa: F821 (set by klayout -rd)
