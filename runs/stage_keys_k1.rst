.. ------------------------------------------------------------------
.. stage_keys_k1.rst : run K1, stages keyed on content
.. ------------------------------------------------------------------

====================================
Run K1: Stages Keyed on Content
====================================

1 Cause
=======

Run C2's first layout carried the trial's spare plan. The plan was
passed by variable, and the placement stage's rule compared the dates
of its prerequisites, so a database already newer than the level's plan
was kept. Since this run every stage of the build, and every plan or
settings file that feeds one, depends on a key file that holds the MD5
of each input, the key and database of the stage before and the values
of the settings that feed it (``tools/content_key.py``,
``tools/keys.mk``). A key is rewritten only when its text changes.

2 Checks
========

``make stage-keys-check`` builds stand-in files for 42 keyed stages in a
scratch level with revision C's settings, revision B, A1, B1 and
revision A's views, sets their dates with ``make -t`` and then asks
``make -q`` and ``make -n`` after each change. It passed (exit 0, 23 to
28 s). The following table gives what it saw.

========================================================  ================================
Change                                                    Stages out of date
========================================================  ================================
none, after ``make -t``                                   0 of 42
bare touch of 149 inputs                                  0
a copy of the spare plan with an edited comment           33, from ``3_place.odb`` on
``SPARE_PLAN`` naming another copy of equal content       33, from ``3_place.odb`` on
``CLOCK_TAP_SINKS=120``                                   32, from ``4_cts.odb`` on
``NUM_CORES=4``                                           36, from ``3_3_place_gp`` on
``KCOLS=5``                                               38, from the netlist on
``MAX_ROUTING_LAYER=met5``                                31, from ``5_1_grt`` on
``ECO_THREADS=4``                                         8, from the ECO stage on
``M1_SPARE_MIX=inv_2``                                    1, the difference netlist
a missing spare plan                                      ``make -t`` stops with exit 2
========================================================  ================================

A file name passed by variable counts as a setting, so the same content
under another name rebuilds too. ``make stage-keys-fault`` runs the
check with the key script told to leave out the spare plan, and requires
it to fail; it failed with 68 findings such as ``FAIL spare plan edited,
3_place.odb: make -q exit 0, not 1 (out of date)``.

On real databases, revision C's synthesis and placement were built
before the change and again after it, with equal MD5s
(``3_3_place_gp.def`` c0eba87c71110a8824a53e5d2161808c). A second
``make revc-place`` then rebuilt nothing in 2.5 s, and touching ten of
its inputs without a change of content left ``make -q`` at 0. Revision
D's level, first routed under the date rules, was routed again under
the keys from its new keys: the DEF's MD5 was
79c891e94c134aa7ebc3f9abf53009eb both times.

3 Not keyed
===========

The tools and the stock flow's scripts are part of the machine, so
their paths are keyed and not their content, except the memory views,
the extraction rules and the cut-layer LEF. A change to a recipe's text
alone rebuilds nothing. ``ECO_FROM`` and ``METAL_FROM`` are restart
points and are not keyed. The views-check, views-models, spare and ECO
checks and the equivalence, simulation and formal targets still run on
dates or always. ``make -n`` and ``make -q`` write key files, and in a
dry run a missing input removes its key.
