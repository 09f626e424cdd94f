Storm-start ECO of release 1.1
==============================

Release 1.1 added the sticky storm-started status and its interrupt enable to
the top as a functional ECO on release 1.0's routed top. Since the repair of
the transmit and reset faults, the RTL and the bench hold that change
themselves (``rtl/`` and ``tb/``), and the top is laid out anew from them, so
this ECO is no longer part of the build or of CI: the Makefile does not read
``eco/eco.mk`` or ``tools/eco.mk``, and ``make signoff`` has no ECO run.

The files stay in the tree as they were in releases 1.1 to 1.3:

- ``eco/storm_start/``: the RTL and bench patches on a copy of release 1.0's
  sources, the endpoints that the change may alter, and the ECO's design
  description;
- ``eco/eco.mk`` and ``tools/eco.mk``: the make rules that patch the copy,
  synthesize it, find the changed cones and patch the routed top;
- ``flow/eco_top.tcl`` and ``flow/eco_image.tcl``: the scripted layout stage
  and its picture;
- ``scripts/eco_cones.py`` with its bad case in ``tests/cases/eco_cones_bad/``;
- ``signoff/mesquite_top_storm_start.toml``: the ECO top's sign-off
  configuration.

They run at commit ``636e70f`` (release 1.3, whose ``make signoff`` builds
release 1.0's top, patches it and signs off both tops), at ``8c8d24f``
(release 1.2) and at ``573a790`` (release 1.1). At a later commit their patches no longer apply, since the RTL
already holds the change.
