==========
RTL freeze
==========

1 Frozen commit
===============

The RTL is frozen at commit abd3882, the last commit that changes ``rtl/``
or the design lists in ``designs/``. The freeze at 5365178 was lifted for the
mends of six function defects found at the ports (run rtl_mend_1), and for
nothing else. A later RTL change needs a reason from a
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
2d2a213  a header leaves as its first payload word is        rtl_mend_1, defect 2: idle cycles between
         written                                             back-to-back chunks
e1939b6  resets sampled at edges; handshakes from            rtl_mend_1, defect 5: handshake outputs
         registers                                           fell between edges
b62c13a  both resets together from the synchronized          rtl_mend_1, defect 6: reset pins ORed
         levels                                              ahead of a synchronizer
47c2993  credit words wait for three owed credits or         rtl_mend_1, defect 4: credit words per
         the last grant                                      chunk above the framing table
a2bb883  early credits keep their dest                       rtl_mend_1, defect 1: early credits
                                                             dropped at a new RANK
b79e649  a cut chunk keeps its landing stage                 rtl_mend_1, defect 3: a chunk lost after a
                                                             cut chunk was sent again
abd3882  rows of a cut chunk written at once                 rtl_mend_1, defect 3: last row held back
=======  ==================================================  ===========================================

The bench passes its twelve runs on the frozen RTL, with read beats at
97.7%, write beats at 96.4% and link words at 99.7% in the workload run
(rtl_mend_1).
