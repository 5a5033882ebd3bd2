Late change: APT replacement rule
=================================

A confident APT entry is no longer replaced on a tag miss. It keeps its tag
and address and loses one confidence. An entry is confident when it is
valid and its confidence is above 0 and at least the APT threshold
(THRESHOLD[10:8]), which is the probe rule with entries at confidence 0 left
out. The rule is given in the Lepus-LAP Specification, sections Update
queues and Update rules, and its outcome at the ports in the Lepus-LAP
Interface, section Where requests meet.

The RTL and the flow scripts of the closed database are frozen, so the
change is kept here as patches. ``make eco-src`` copies ``rtl/``, ``tb/``,
``doc/``, ``constraints/``, ``signoff/`` and ``design.json`` to
``build/eco/src`` and applies the patches to the copy, and it fails if one
of them does not apply exactly.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``lap_apt_update.v``, ``lap_table_bank.v``, ``lepus_lap.v``
     - The rule takes the new input ``threshold``. Each APT bank passes the
       core copy ``apt_threshold`` to its three rule instances (48 in the
       block), and the LHT banks tie the port to 0.
   * - ``model.patch``
     - ``tb/lap_model.sv``
     - The new rule, and a second queue input that stays pending after the
       read until the write or the next merge, as in the RTL, so that each
       input sees the threshold of its own edge.
   * - ``testbench.patch``
     - ``tb/lepus_lap_tb.sv``
     - The test ``apt_keep``, and rows of their own for the constant-address
       loads of earlier cases.
   * - ``documents.patch``
     - ``doc/specification.rst``, ``doc/interface.rst``
     - The rule, the reading of "confident", the pending input, and the
       interface's case of two loads on one APT row.

The test ``apt_keep`` puts two constant-address loads on one APT row with
their own tags, and presents trainings on the LQ index of an earlier lookup,
whose record names the row. At APT thresholds 2, 0, 1 and 7 it covers:

* a confident entry that keeps its row against the other load, down to the
  confidence at which the other load takes it;
* trainings of the other load killed by a flush in the queue, which do not
  write, and one flushed after its write;
* the two loads in turn, which leave the resident on the row;
* two merged inputs applied in order: a kept miss and a replacing miss, a
  replacing miss and a hit, and a replacing miss and a hit with another
  address;
* a pending input applied after the threshold has changed;
* in each of the 16 APT banks, two rows whose entries take both queue
  slots at once, so that every one of the 48 rule instances applies a kept
  and a replacing miss.

Each expected entry is read at the ports, as a probe at a threshold equal to
its confidence and none at one above, and the model's row is compared too.
The sign-off allows twelve bench runs, all taken, so the ``review`` run
calls ``apt_keep`` after its own cases.

Under the new rule a confident entry of an earlier case keeps its APT row,
and constant-address loads on the steady history share one row unless PC
bits 43:42 or 1:0 differ. The cases of the ``conflict``, ``axi``,
``review`` and ``corner`` runs that expect a new load to probe on time
therefore give it a row of its own, and two cases of ``corner`` start from
tables cleared by an invalidate.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-src``
     - the patched copy in ``build/eco/src``, and ``build/eco/design.json``
       with its paths leading into the copy
   * - ``make eco-bench``
     - the bench of the copy under the sign-off command
   * - ``make eco-function``
     - the bench, coverage and mutants of the copy
   * - ``make eco-frozen-fails``
     - ``apt_keep`` with the ECO bench on the frozen RTL, in the simulator;
       it passes only if the run fails on an error line of that test, with
       no other error and no difference at an output that the rule does not
       reach

The sign-off of the copy runs from the project's root, so that the locked
files are compared, with ``signoff/lepus_lap_eco.toml``.

Making the patches again
------------------------

The patches are unified diffs against the files of the main tree. After a
change to a patched file there, apply the patch to a copy of the new file,
mend what does not apply, and write the patch again with ``diff -u`` and the
labels ``a/PATH`` and ``b/PATH``. ``make eco-src`` then checks that every
patch applies.

Layout of the change
--------------------

The change is laid out on the routed closed database (``build/flow/final.odb``) by the stages in
``flow/eco``, which ``make eco-layout`` runs into ``build/eco/flow``. Outline, pins, macros and
the clock tree's cells stay; nothing is placed again globally.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - survey (``flow/eco/rule_nets.py survey``)
     - Layout repair has cloned and remapped parts of the 48 rule instances, so that one RTL
       signal can be carried by several nets without a name to show it. The survey takes the
       closed netlist, gathers each rule's own cells and the repair cells built only from its
       nets, simulates them on 600 random vectors of the rule's ports, and lists the nets whose
       function is the address select (hit and nonzero confidence), the lowering term (select
       and not same address) or hit and same address, in either polarity, with the driver of
       each root.
   * - ``1_patch.tcl``
     - The new logic, behind the compares: each root of the select becomes ``select |
       confident`` (an OA21 becomes an AO21 of the same width, an AND2 an AO21, other cells get
       an OR after them; the complement likewise), each lowering term takes ``hit &
       same_address`` in place of one half of the address compare, and each tag output bit
       becomes ``confident ? entry tag : tag`` in front of the pins that take the rule's tag
       result. The confident term folds the valid bit into the threshold compare (three gate
       levels). Each channel gets its own copy of the three threshold registers, loaded from the
       core copy's D nets and clocked from the ungated tree, since the core copy lies up to 250 um
       from the banks and its path would stand in front of the select. Each channel's copies get
       a clock buffer of their own beside the pin of a tree net that brings them nearest the
       registers' mean arrival (by extracted arrival on the closed layout, among nets whose
       registers below lie early enough in the window), and a second buffer beside the copies
       where they lie more than 60 um away.
       The copies join the clk chain of the nearest chain flop, and the stage writes the chain
       list again (``build/eco/flow/scan_chains.txt``). New cells go into fill beside what they connect to; detailed placement moves only them;
       the changed nets are routed again incrementally.
   * - ``2_repair.tcl``
     - Extracted timing, and where a path misses, the routed repair of the closed flow; where
       setup still misses after it, one round of OpenROAD's repair_timing for setup alone
   * - ``2_finish.tcl``
     - checks, the final database, DEF and netlist; then the GDS merge

Checks of the layout of the change:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-rule-nets``
     - every net that leaves a rule carrying a result bit of the old rule in the closed
       netlist carries that bit of the new rule in the final netlist, on 600 random vectors a
       rule; a copy of the tag input that a cell other than the result's reads (the bank's tag
       compare, the scan chain) keeps the input tag
   * - ``make eco-rule-nets-unpatched``
     - the same check of the closed netlist against itself, which passes only if it fails
   * - ``make eco-equivalence``
     - the proof of the final netlist against a synthesis of the patched RTL, with the closed
       design's job. No reset sets the threshold copies, so from some power-up states a copy
       differs from the core copy until the first edge, and the proof found no relation between
       the registers while the copies stood. ``flow/eco/fold_copies.py`` therefore checks that
       each copy loads the core copy's D net through buffers, on a buffered leaf of the same
       clock port, with its scan enable from ``scan_en``, so that it holds the core
       copy's value from the first edge; it then takes the copies out, drives their outputs
       from the core copy, and the proof compares that netlist
   * - ``make eco-fold-swapped-fails``
     - the fold with each copy taken for another bit, which passes only if the fold refuses it
   * - ``make eco-frozen-table``, ``make check-eco-frozen-table``
     - the exceptions of sign-off's frozen check (``signoff/lepus_lap_eco.frozen.toml``), from
       what the stages record in ``changes_1_patch.txt`` and ``changes_2_repair.txt``: the cells
       that the patch replaces, the copies and clock buffers that it adds on the clock tree, and
       the cells that the routed repair moves or removes. The first target writes the file, the
       second fails where the committed one differs. Every other cell, the 33 macros among them,
       and the clock tree must then stand as in the closed layout.
   * - ``make eco-frozen-moved-fails``
     - sign-off's frozen check on a copy of the final DEF with one more standard cell and one
       macro moved by a unit (``tests/cases/frozen_moved``), which passes only if the check
       fails and names both
   * - ``make eco-checks``
     - the project's own scan shift, unknown-after-reset and idle-power checks on the change's
       final netlist, with its chain list and the patched bench
   * - ``make eco-check-layout``
     - the project's own SLVT share, utilization and clock-tree check (insertion, window about
       the mean, slew) on the change's final layout, from clock reports of that layout in both
       modes at SS, TT and FF; its bad-input cases are those of ``make layout-cases``
   * - ``make eco-synth``, ``make eco-views``
     - the netlist of the patched RTL that the sign-off compares with, and the hand-off views
       of the change's layout in ``build/eco/views``
   * - ``make eco-signoff``
     - all of the above and the sign-off run of ``signoff/lepus_lap_eco.toml``
