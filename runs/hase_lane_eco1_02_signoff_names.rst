===============================================
hase_lane ECO 1, signoff 02: new register names
===============================================

1 Run
=====

The first whole sign-off of ``signoff/hase_lane_eco1.toml``, run by ``make
signoff`` with ``--record`` on the layouts of hase_lane ECO 1, layout 01,
failed three checks and passed the other 26:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 36 of 15807 loaded nets have no or partial parasitics (unrouted or open?):
             _03971_, _04024_, clknet_leaf_0__04479_, clknet_leaf_30__04478_, eco1__03918_ and 31 more
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (net u_lane_bist.inverse_q\[1\]$_SDFFE_PP1P_ not found)
   ERROR ir           0 of 1 items passed

Every net named is a clock leaf, scan input or output net of one of the
15 added registers. The run of the top was stopped, since it carried the
same fault.

2 Cause and fix
===============

The database keeps a hierarchical name such as
``u_interleaver.g_branch[0].read_row_q[0]$_SDFF_PP0_`` with its brackets
escaped, as the DEF shows (``g_branch\[0\]``). Its lookup by name accepts
either form, so the edit script found every released register, but it
created the added registers under their plain names. The DEF then wrote
``u_lane_bist.inverse_q[1]$_SDFFE_PP1P_``, whose brackets read as a bus
index, so extraction and the power run did not match the new registers'
pins to their instances. The router and the routing check, which work on
the database, saw nothing wrong.

The edit script now creates cells under names with escaped brackets. Both
levels' ECOs were run again: the same cells, places, wires and slack, and
the DEF names the registers as ``u_lane_bist.inverse_q\[1\]$_SDFFE_PP1P_``.
Parasitics then passed alone (``--only parasitics``), and the next whole
runs of both levels gave SIGNOFF PASS (hase_gbx signoff 16).

============= =================== ===================
Check         first run           after the fix
============= =================== ===================
parasitics    36 nets partial     0
power         no result           39.32 mW
ir            no result           0.208% / 0.243%
============= =================== ===================
