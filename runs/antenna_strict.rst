Run antenna_strict
==================

A probe of the final GDS of both levels of the release run
``release_1_0e`` with a stricter copy of the kit's KLayout antenna deck.
Sign-off's ``antenna`` check and the kit's deck count a net as protected
when a driver's diffusion joins it, even where only a higher metal makes
that join. In the stricter copy, made at run time by the edit that
sign-off's help gives (section closing, ihp-sg13g2), only a diode of more
than 0.16 um2 protects a net, and every other net is held to the ratio
limit of 200 without a diode. The copy was written to a scratch folder and
is not part of the project. Each level ran in one KLayout process:

.. code-block:: text

   klayout -b -r strict.drc -rd input=build/LEVEL/6_final.gds -rd topcell=LEVEL -rd report=LEVEL.lyrdb

``fit_lane`` took 6 min 38 s and ``karlo_tfm`` 11 min 46 s.

Results
-------

The lane's GDS gave no marker. The top's gave markers on two nets, each
on both gate polygons of one ``sg13g2_buf_1`` input and repeated by every
cumulative rule from ``Ant.b_Metal2`` to ``Ant.b_TopMetal2``:

.. code-block:: text

   net      load                    Metal2 ratio   cumulative ratio   limit
   net8223  place8222/A (2839.3, 855.3 um)   199.76         200.48          200
   net8301  place8300/A (2888.8, 858.8 um)   199.89         200.62          200

Both nets are routed on Metal1 and Metal2 only, in the spine, and carry no
diode. They exceed the limit by 0.3%. Sign-off's help (section closing,
ihp-sg13g2) gives a ratio of up to 220 as one that may stand, and the
design is left as it is. The probe is not part of ``make signoff``.
