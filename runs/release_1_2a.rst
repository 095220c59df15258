Lane runs release_1_2a
======================

These runs built the lane of release 1.2 from the mended sources, with the
release flow at ``FLOW_THREADS=8``, and show the cost of the search width
limit in the tracker. A pixel that resumes a line takes the smaller of the
line's search width and ``K_max`` (specification, section Tracker
contexts). Three forms of that limit were built. Only the third is kept.

Compare after the chosen context
--------------------------------

Commit ``1cba2bc`` formed the limit as a compare of the chosen context's
width with ``cfg_step_shift_max``, ahead of the shifter that gives the half
step. The lane was built to its routed database in the project's checkout
(synthesis 42 s, placement 178 s, tree 93 s, global route 1,272 s, detailed
route 1,880 s). The flow's own timing of the routed lane, which reads the
flow platform's Liberty, missed setup on the new path::

    Startpoint: tracker/_7326_ (chosen[0])
    Endpoint: tracker/_7059_ (first_spacing[8])
    flow: slow corner setup WNS -0.010 ns, TNS -0.019 ns, hold WNS 0.332 ns
    flow: fast corner setup WNS 1.275 ns, TNS 0.000 ns, hold WNS 0.088 ns

The path runs from the chosen context through its width, the compare and
the shifter, and the launch register's clock was 0.39 ns later than the
capture register's. The lane's own timing check, which reads the PDK's
stricter Liberty and keeps 0.05 ns, would miss with it. Sign-off started on
this lane and passed ``lock``, ``design``, ``size``, ``structure``,
``placement``, ``antenna``, ``equiv``, ``crossings`` and ``routing``
before it was stopped. ``rebuilt`` failed, because the committed views are
those of release 1.0.

Compare before the choice
-------------------------

Commit ``8d866c1`` limited each of the four contexts before the choice, in
parallel with the line match. A clean clone built it through the clock
tree, where the port path took the lead::

    Startpoint: cfg_step_shift_max[1] (input port clocked by clk)
    Endpoint: tracker/_7072_
    flow: slow corner setup WNS 0.006 ns, TNS 0.000 ns

The configuration inputs have a 1.5 ns input budget, and the compare now
stood between that port and the shifter. The run was stopped at global
route.

Shifts side by side
-------------------

Commit ``aa56f0d`` shifts the step by the chosen context's width and by
``K_max`` side by side, and the compare only selects between the two
results. Neither the chosen context nor the port meets the compare ahead
of the shifter, so both paths are as long as before the limit, plus one
select. At the tree stage this form gave setup WNS -0.198 ns and TNS
-0.283 ns on the flow's ``scan_en`` paths, which the flow leaves free and
sign-off holds at 0. The stage's report lists nine worst endpoints, down
to +0.01 ns in the fit unit and a Goertzel datapath, and no tracker
endpoint among them. This form is the one that the release run
``release_1_2b`` builds. Routed, it still missed setup at the tracker's
``first_spacing`` registers, now behind a weakly driven chosen-context
register, and the lane gained a timing ECO stage (run ``release_1_2b``).

Not checked
-----------

The three forms were compared on the flow's own timing only. No run
compared them at one placement.
