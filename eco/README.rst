Late changes
============

A change that must reach a signed-off layout without a new floorplan or tree
goes here as a patch of rtl/ and tb/, one file for each step, applied in name
order. While a patch is here, ``make`` applies the patches to a copy under
build/eco/src, resynthesizes the copy and finds the changed cone against the
routed database of the committed sources. The ECO then needs its own sign-off
configuration, signoff/rundu_vst_eco.toml, with the same limits, a frozen table
and its own goals. Two make variables in scripts/eco.mk go with a patch:
``ECO_CHANGED_UNIT`` names the unit whose registers the patch changes, and
``ECO_METHOD`` chooses how the cone reaches the layout.

========== ====================================================================
Method     What changes in the layout
========== ====================================================================
``metal``  The cone is mapped onto free spare cells, which are wired in on the
           metal and via layers alone. No cell is added, removed or moved
           (plan, Metal-only ECO for the NCQ priority; release 1.7).
other      The cone is copied into the layout as new cells, which are placed
           and repaired, and every layer may change (plan, ECO for the
           six-byte commands; release 1.4).
========== ====================================================================

No patch stands here now. Release 1.7's two patches, the NCQ priority for HEAD
OF QUEUE requests to SATA targets in the frame builder and its tests, are part
of rtl/ and tb/ since release 1.8. The all-layer stage was last run for
release 1.4 and the metal-only stage for release 1.7 (runs/35-release-1.7.rst),
each from its release commit.
