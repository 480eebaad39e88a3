=========================================
top_place_9: top placement at commit 1608e2f
=========================================

1 Run
=====

Both levels were taken through placement (``make place-top`` with 4
threads) on commit 1608e2f, with the layout settings of top_place_8. The
reports are those of ``report_placed.tcl``.

2 Result
========

The figures against top_place_8 are given below.

=========================  ===============  ===============
Figure                     top_place_8      top_place_9
=========================  ===============  ===============
Setup WNS / TNS at SS      -330.8 / -101.8  -846.2 / -68.2
Hold WNS                   34.6 ps          20.9 ps
Congested edges            2,417            3,286
Cell area                  7,244 um2        7,398 um2
SLVT share                 not recorded     20.7%
=========================  ===============  ===============

3 Failing paths
===============

Every one of the ten worst endpoints starts at a reset pin, under the
flow constraint's maximum delay of one core period from ``rst_core_n`` and
``rst_cfg_n``. The paths are listed below.

============================================  =========  ==========================================
Endpoint                                      Slack      Path
============================================  =========  ==========================================
``reg_ack`` output                            -846.2     ``rst_cfg_n`` through an OA222 and NOR2
``axi_bready`` output                         -272.9     ``rst_core_n``, 15 buffers across the strip
``axi_rready`` output                         -260.0     as above
``u_axi_tracker.read_owed[9]``                -69.6      ``rst_core_n``, then an 8-bit adder chain
``u_read_engine.parity_count[9]``             -62.5      ``rst_core_n``, then an adder chain
``cmd_done_valid`` output                     -22.8      ``rst_core_n``
============================================  =========  ==========================================

The flops with an asynchronous reset become scan flops with a gate on the
reset, and the reset pin reaches their data and the outputs behind them
through that gate, although ``test_mode`` is held at 0. The bound on
``reg_ack`` cannot be met at all, since the output delay (1,600 ps, 40% of
the config period) exceeds the 941 ps bound. The fix has two parts: reset
the output and counter registers from the synchronizers' outputs only, so
that no reset pin reaches data logic, and then bound the reset pins only to
the synchronizers. Neither has been made. top_place_8 gives -272.9 ps, the
slack of ``axi_bready`` here, to ``read_owed[9]``. Its record does not give that path's
start, and its build is gone, so it was not read again.
