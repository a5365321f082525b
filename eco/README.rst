Late changes
============

A change that must reach a signed-off layout without a new floorplan or tree
goes here as a patch of rtl/ and tb/, one file for each step, applied in name
order. While a patch is here, ``make`` applies the patches to a copy under
build/eco/src, resynthesizes the copy, copies the changed cone into the routed
database of the committed sources and routes only the changed nets. The ECO
then needs its own sign-off configuration, signoff/rundu_vst_eco.toml, with
the same limits, a frozen table and its own goals, and the make variable
``ECO_CHANGED_UNIT`` naming the unit whose registers the patch changes. The
plan describes the method (ECO for the six-byte commands), and release 1.4 is
the example.
