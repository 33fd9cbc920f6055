Flow-only partition margins at the top
======================================

The partitions are built to the budgets of the datasheet (section 11).
Every input changes from 30 ps to 550 ps after the mean clock at the
partition's registers, and the top may need an output held until at most
10 ps before that mean. The partition's timing views give only what its
own paths need, which is looser. In the build of commit eda1d17
(runs/end-to-end-2026-12-23.rst) the inputs' setup arcs left some 370 ps
behind a 400 ps budget, and their hold arcs asked for about 15 ps after
the mean where the budget asks for 30. Flat timing of the fifth top layout
(runs/top-fifth-ecos-2026-12-23.rst), built to the views alone, had inputs
changing 0.4 ps before the mean, others 413.4 ps after it, and outputs
needed until 18.7 ps after it.

No run was made for this record. It gives the reasons for the partition
block of ``flow/acl_top/acl_top.sdc``, with the figures of the runs named
here.

Margins
-------

The top's constraints therefore check the partitions' inputs with wider
margins at their clock pins and time their outputs' early arcs faster than
the views give. The three margins and what each did are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Margin
     - Where
     - Effect
   * - Hold uncertainty +47 ps
     - the partitions' clock pins
     - At eda1d17 it drew 205 of the top's hold buffers, and flat timing
       had the inputs change from 44.5 ps after the mean.
   * - Early arcs at 50%
     - the partitions' cell delays
     - Some 90 ps earlier on the fast view's 175 to 206 ps clock to output.
       At eda1d17 it drew 110 hold buffers, and outputs were needed to
       -53.6 ps.
   * - Setup data check of -805 ps
     - from each partition's clock pin to each of its inputs but the scan
       ports
     - An input may come 805 ps after the edge at the clock pin, less the
       48 ps of setup uncertainty there. With the clock pin about 200 ps
       before the registers' mean at SS, that stands some 10 ps inside the
       550 ps budget, so that hold repair cannot push an input past it.

The data check compares with the same edge at the clock pin, so its setup
time is negative. The scan ports are left out because they have the shift
mode's budgets. Without the check, three hold buffers took
``u_part0/req_start[9]`` 17.3 ps over the 400 ps budget of then on the
first end-to-end layout (commit 616e32f, runs/end-to-end-2026-12-23.rst).

Sign-off and flat timing set ``SIGNOFF_MODE`` and judge the plain
uncertainty and derates, without the data check. The block's timing model
(``ABSTRACT_VIEW``) leaves the margins out too, since they serve the flow's
repair and are no property of the layout.

Open points
-----------

The hold uncertainty holds the partitions' scan inputs 47 ps above their
need as well. The flow's own report therefore reads hold misses there that
sign-off and flat timing do not. At eda1d17 it read -13.9 ps at
``u_part0/scan_in[0]`` in the flow, where flat timing read +45.7 ps.

A hold data check of 164 ps from each clock pin to each input was tried in
place of the uncertainty at commit 0848448 (runs/closure-2026-12-24.rst).
It drew no repair, with 44 hold buffers on those paths, and flat timing
had the inputs change from 7.8 ps before the mean. The uncertainty was
therefore put back (design review, section 3, case B15).
