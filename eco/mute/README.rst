Beam mute ECO
=============

The released RTL, bench and model stay as they are. The ECO is kept here as
three patches, which ``make mute-src`` applies in order to a copy of ``rtl/``,
``model/`` and ``tb/`` under ``build/eco/mute/src``:

=================  ============================================================
Patch              Change
=================  ============================================================
``rtl.patch``      MUTE in the register file, word 9 of the top window sent to
                   the core domain, and the two-stage ``u_mute`` of each
                   output that zeroes whole words at the FIFO's write side
``model.patch``    MUTE, the muted port stream (``mute_port``), the bound
                   of 4 samples after BVALID (``mute_lag_range``) and its
                   growth above the FIFO's start level (``mute_bound``), with
                   their self-checks
``tb.patch``       the bench against the patched model, in the ``workload``,
                   ``registers``, ``reset_dac`` and ``drift`` runs
=================  ============================================================

``make design-mute`` runs the design and bench checks of the patched copy,
``make model-mute`` the patched model's self-checks, and CI's ``make test``
includes both.

Changing a patch
----------------

We edit a copy of the three folders and write the patches from it again:

.. code-block:: sh

   make mute-src
   cp -r build/eco/mute/src build/mute-edit
   # edit build/mute-edit/{rtl,model,tb}
   eco/mute/refresh.sh build/mute-edit
   make mute-src

When ``rtl/``, ``model/`` or ``tb/`` change on main and a patch no longer
applies, the copy is made from the new sources with ``patch -p1 --merge``,
each conflict is resolved by hand, and ``refresh.sh`` writes the patches
again. The bench patch keeps its hunks out of ``test_fifo_slip`` and the
framing and header tests, so changes there seldom touch it. Only the line of
the run dispatch that lists those runs with ``play_case`` is in a hunk,
because ``drift`` has its own task now.

Boundary above the start level
------------------------------

The ``drift`` run holds beam 4's converter clock for three whole periods, so
the clock comes back in its old phase and the FIFO stands three words above
its start level to the end of the run. The bench measures those words as the
beam's lag behind beam 5, and then switches beam 4 eighteen times. Each
boundary must lie 3 to 4 samples after BVALID plus the words above the start
level, with a single boundary, every sample the model's or zero, and
``dac_valid4`` high in as many cycles as the other ports with no gap. A fourth
held word would overflow the FIFO at some clock phases, as the model shows.

=======================  ============================
Figure                   ``drift`` run
=======================  ============================
Words above start level  3
Boundaries               6 to 7 samples after BVALID
Bound held to            7
=======================  ============================

Planted faults
--------------

Each patch in ``faults/`` plants one bug in the patched copy under the build
folder, for the sign-off's faults check, and is never applied to the design.

=============================  ==========================================  ==============
Patch                          Bug                                         Failing run
=============================  ==========================================  ==============
``mute_wrong_beam``            MUTE bits 3 and 4 mute each other's beam    ``workload``
``mute_drops_valid``           muted words are not written, so the FIFO    ``workload``
                               runs empty and ``dac_validN`` falls
``mute_split_word``            the low half of a word takes the bit one    ``workload``
                               stage early, so one word can be split
``mute_kept_by_core_reset``    MUTE is left out of the core reset          ``registers``
``mute_late_high_fifo``        with six or more words in the FIFO, a word  ``drift``
                               takes the setting of the word before it
=============================  ==========================================  ==============

The split word shows only when a switch meets a write in one cycle of nine,
so ``workload`` switches beam 6 eighteen times and checks that the responses
met every phase of the lane's sample grid.

The late mute with a high FIFO gives 7 or 8 old samples at three words above
the start level. That is inside the 8 samples that no fill exceeds, so only
the bound of 4 plus the words above the start level catches it, at the
switches whose clean boundary is 7. At the start level the FIFO never holds
six words, and every other run passes with it.
