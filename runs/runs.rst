Runs
====

One row a run that reached a stage worth recording. Timing is the slow corner in mode ``func`` with 5 % derates and 250 ps of uncertainty, hold the fast corner, both with ideal clocks before the tree. Area is the standard-cell area of the placed cells (no fill). Overflow and DRC are not reached yet.

==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========
Run                             Commit   W           Stage      WNS ns      TNS ns     Hold ns   Ovfl   DRC         Area um2
==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========
first_placement (no repair)     47424d1  5           place      -7.85       -7,630     not run   --     --          829,809
first_placement (trial repair)  47424d1  5           place      -0.51       -2.79      not run   --     --          not kept
w3_placement                    aae0279  3           place      -0.275      -1.426     -0.280    --     --          736,314
==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========

Records: ``trial_synthesis.rst``, ``first_placement.rst``, ``w3_placement.rst``.
