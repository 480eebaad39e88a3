==========
RTL freeze
==========

1 Frozen commit
===============

The RTL is frozen at commit 5365178, the last commit that changes ``rtl/``
or the design lists in ``designs/``. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit and here.

2 Last changes
==============

The changes made after the first full pass are listed below with the report
that called for each.

=======  ==================================================  ===========================================
Commit   Change                                              Reason
=======  ==================================================  ===========================================
9cb4ab4  test mode holds the synchronized resets off;        top_place_9: every worst path started at a
         the slices' chains gated by ``scan_en``             reset pin (-846.2 ps)
790f984  AR requests through a queue                         top_place_10 a: ``axi_arready`` -87.2 ps
60f36ee  AR and AW output registers with a spare entry;      top_place_10 b: ``axi_arvalid`` -120.3 ps,
         ``axi_bready`` from its own synchronizer            ``response_owed`` -162.7 ps, ``axi_bready``
782f997  W rewind a cycle late, W acceptance registered      top_place_10 a: ``axi_wready`` -121.0 ps
bd99801  ``txlane_data`` registered at the slice pins        slice_route_2: -87.7 ps at SS
a0e9abb  row-wide offer registered at the slice pins         slice_route_2: ``rwr_data`` -88 ps
e10c490  landing write data loads in every cycle             its clock gate missed setup by 87.9 ps
4968a88  link registers off the reset pin                    link registers missed setup by 29 to 36 ps
=======  ==================================================  ===========================================

The bench passes its ten runs on the frozen RTL, with read beats at 96.9%,
write beats at 96.1% and link words at 98.3% in the workload run.
