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
