=====================================
Top placement with the issue pipeline
=====================================

1 Cause
=======

After the trial netlist the top missed 0.952 ns by 846 ps at SS after
placement. The one-cycle issue decision gathered the summaries of banks at
both ends of the 1,120 um strip, decided and popped in the same cycle:

.. code-block:: text

   before  -846.06 ps  TNS -247,693.6 ps  u_fabric_credit.return_data_q[1] -> u_issue.bus_busy_q[1]

2 Fix
=====

The issue unit now works in three stages. Each bank's summary is compared
beside the bank with copies of the class counts, two next-TLP records per
class are registered at the centre, and the decision runs over three
records (specification, Ordering and issue, section Head summary and pop). The issue
pipeline model passed with the added stage before the RTL changed. A
placement of that RTL then read -530.67 ps, now on scan_en, test_mode and
the scan ports, which the flow timed at the functional period. These ports
are tied low in functional use and carry data only in test, where both
clocks run at 10 ns, so the flow's constraints give them ten clk periods
for setup with hold at the launch edge. Sign-off times them in its shift
mode at the real period.

3 Result
========

The table below compares the two placements of the top at SS, with ideal
clocks and the partitions' placed timing views.

===============  ==============  ==============
Figure           Before          After
===============  ==============  ==============
Setup WNS        -846.06 ps      +70.89 ps
Setup TNS        -247,693.6 ps   0
Cells            14,134 own      16,415 own
===============  ==============  ==============

The placement ran on the RTL of commit 0d18614 with the constraints of
commit 5dd11b4. The top has not been taken past placement. Its clock tree,
routing and a sign-off run remain open, as do flat timing on routed
partitions and the top's hold, which is not judged before the tree.
