Metal-only ECO
==============

A late fix to ``grake`` can be made without new masks for the base layers. The
layout carries spare cells, placed and fixed before global placement, and a
metal-only ECO connects some of them, and moves pins of existing cells, by new
wiring on Metal1 to TopMetal1 and their vias. Every instance keeps its master,
place and orientation, the clock tree is not rebuilt, and every layer below
Metal1 stays as it is in the base layout.

The stage and the change it made for release 1.4 run at commit 39d6ba3, whose
Makefile includes them and builds release 1.3's base layers. From run 19 on
the layout is built from ``rtl/`` itself, the Makefile no longer includes the
stage, and its scripts, change list and patches stay in the tree for the next
such change. The targets named below are those of that commit.

Spare cells
-----------

The spares stand in groups of 13 on a grid of about 200 um. A spare is named
``spare_gNN_KIND``, where NN is its group.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` (D, SCD, SCE, CLK, RESET_B, Q)
   * - ``clkgate``
     - ``sg13g2_lgcp_1``
   * - ``nand2``, ``nor2``, ``inv``, ``and2``, ``or2``, ``xnor2``, ``mux2``
     - the ``_1`` size of each
   * - ``buf``
     - ``sg13g2_buf_4``
   * - ``tiehi``, ``tielo_0``, ``tielo_1``
     - the tie cells of the group

Every input of a spare is tied to one of its group's tie nets
(``spare_gNN_hi``, ``spare_gNN_lo_0``, ``spare_gNN_lo_1``), and every output
is open. A spare whose pins are all like that is free.

Change list
-----------

A change is written as a list in ``eco/NAME/changes.txt``, one statement a
line. ``#`` starts a comment. A change that stitches a spare flop into the
scan chains keeps the stitch in a second list, ``eco/NAME/scan.txt``, in the
same statements. The stage reads both as one list, and the netlist edit of the
proof reads ``changes.txt`` alone, because the synthesized netlist has no
chains yet.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``spare INST ROLE``
     - the change uses the free spare INST. ROLE is free text for the report.
   * - ``net NAME``
     - a new net. It must not exist yet, nor share its name with an instance.
   * - ``connect INST PIN NET``
     - INST/PIN leaves its net (a tie net, another net, or none for an open
       output) and joins NET.
   * - ``cell NAME KIND PIN=NET ...``
     - a gate made on the spare whose ROLE is NAME, which must be of KIND.
       Every pin is named. An output's NET is a new net, and an input's NET
       is a net of the base, a net that a cell of the list drives, ``0`` or
       ``1`` for the group's ties, or ``INST/PIN`` for the net on that pin
       before any change.
   * - ``move INST/PIN NET``
     - INST/PIN leaves its net for NET, given as for a cell's input.

Instance names are written as the DEF gives them. Brackets may be escaped or
not (``u_history.g_bank[3].u_bank.u_sram``). Statements may come in any order.
A ``connect`` may name a spare only if the list declares it, and NET must
exist or be declared by ``net``. A pin of a used spare that the list does not
name stays on its tie net. For example, to gate an existing gate's input with
a new condition through a spare NAND gate of group 12:

.. code-block:: text

   spare spare_g12_nand2 holds the beat count while the new condition is low
   net eco_count_enable
   connect spare_g12_nand2 A _041233_
   connect spare_g12_nand2 B _041240_
   connect spare_g12_nand2 Y eco_count_enable
   connect _098761_ B eco_count_enable      # was on _041233_

Release 1.4's list (``eco/saturated/changes.txt``) uses the gate form, which
the netlist edit of its proof reads as well:

.. code-block:: text

   spare spare_g57_nand2 saturated_i
   cell saturated_i nand2 A=_040372_ B=_100327_/B2 Y=saturated_i

In the first example, the NAND gate's inputs leave ``spare_g12_lo_0`` and join two nets that
exist, its open output drives the new net, and input B of the existing cell
``_098761_`` moves from ``_041233_`` onto it. The stage refuses the whole list
if any line is not understood or breaks one of these rules, and it lists every
such line.

Running the stage
-----------------

.. code-block:: sh

   make eco-layout ECO=saturated NUM_THREADS=4
   make eco-base-check ECO=saturated
   make eco-clock-report ECO=saturated
   make eco-spares ECO=saturated
   make eco-signoff ECO=saturated NUM_THREADS=4

``make signoff`` runs them as part of release 1.4's sign-off, after the
base layers are built.

``make eco-layout`` runs ``flow/metal_eco.tcl`` on ``build/grake/final.odb``
and writes the results into ``build/eco/NAME/``. It runs again when the change
list, the layout scripts or the content of the base database change. The base
itself is never rebuilt from these targets, because a change list belongs to
the layout it was written for. A missing base stops the target, and ``make
gds`` builds it. Another list can be given with ``ECO_CHANGES=FILE`` and
another stitch with ``ECO_SCAN=FILE`` (empty for none), and a base in another
folder with ``RESULTS=FOLDER``.

The stage reads the base and starts an incremental global route. It then
makes the connections, destroys the wires of every net that gained or lost a
pin (tie nets included), and routes those nets again. A net left without any pin is removed, and a net left with its
driver alone stays without wires. Fill is placed as in the main flow, and
since no cell moves, none is added. The stage stops with an error when:

- a touched net with loads has no driver or more than one,
- a declared spare is in use already, or is not used (a spare tie counts as
  used when a pin moves onto the net that it drives),
- the router leaves violations or a touched net without wires,
- ``check_antennas`` finds a violation,
- any instance was added or removed, or changed its master, place or
  orientation (the router may cure an antenna with a diode, which ends here).

Spares and tie nets may be ``dont_touch``. The flag is cleared on the
objects that the list touches for the edits and the route, and set again
after.

.. list-table:: Results in ``build/eco/NAME/``
   :header-rows: 1

   * - File
     - Contents
   * - ``final.odb``, ``final.def``, ``final.v``
     - database, DEF and netlist of the ECO layout
   * - ``final.gds``
     - GDS, streamed by ``flow/gds.py`` as in the main flow
   * - ``report.txt``
     - spares used, nets rerouted, wire length before and after, run time
   * - ``pins.txt``
     - the input pins that the change connected
   * - ``final_slow.spef``, ``final_fast.spef``, ``base_slow.spef``,
       ``base_fast.spef``
     - parasitics of the ECO layout and of the base, as sign-off extracts them
   * - ``timing.txt``
     - worst slacks before and after by mode and corner, and the slacks of
       the register inputs that the change connected
   * - ``scan_chains.tcl``
     - the scan chains of the ECO layout, in the form of the stitch stage's
       ``build/grake/scan_chains.tcl``
   * - ``spares.txt``
     - the spares left, written by ``make eco-spares``
   * - ``drc.rpt``, ``antennas.rpt``, ``logs/``
     - router and antenna reports, logs of the stage, the GDS, the
       extractions and the timing sessions

Scan stitch
-----------

A spare flop that the change clocks can join a scan chain, so that the
tester reaches it as it reaches every other flop. It goes where a chain passes
through its group, and ``scripts/scan_insertion.py`` lists those places in
order of the wire that they add:

.. code-block:: sh

   python3 scripts/scan_insertion.py build/grake/final.def \
       --chains build/grake/scan_chains.tcl --flop spare_g46_flop

The stitch list then moves three pins. The spare's ``SCE`` joins the scan
enable of the flop that will follow it, its ``SCD`` takes the net on that
flop's ``SCD``, and that flop's ``SCD`` moves onto the spare's output. For
``SATURATED`` (``eco/saturated/scan.txt``):

.. code-block:: text

   move spare_g46_flop/SCE u_estimator.h_snap[304]$_DFFE_PP_/SCE
   move spare_g46_flop/SCD u_estimator.h_snap[304]$_DFFE_PP_/SCD
   move u_estimator.h_snap[304]$_DFFE_PP_/SCD u_regs.saturated_flag

The new flop must not break hold in shift. Its leaf should arrive close to
those of its neighbours, and the timing report gives the slack of both scan
inputs. A miss can be mended by a group's 4x buffer, or by another spare, in
the path. If no spare mends it, the flop stays off the chains.

``make eco-layout`` traces the chains of the ECO's netlist with
``scripts/eco_chains.py``, from each ``scan_out`` back to its ``scan_in``
through repeaters and the lockup latch, and writes them as
``build/eco/NAME/scan_chains.tcl``. The trace fails when a chain loses or
reorders a flop of the base, gains a flop that is not a spare, runs in a loop
or is inverted. On the base's own netlist it gives the base's chain file byte
for byte. The shift simulation then runs on the ECO layout:

.. code-block:: sh

   make scan-shift CHECK_NETLIST=build/eco/saturated/final.v \
       CHECK_CHAINS=build/eco/saturated/scan_chains.tcl

A spare flop that drives logic belongs to a change and may stand in a chain.
A free spare must keep its ``SCD`` on a tie and its output open, and must not
appear in the chain file.

Timing report
-------------

The report times the base and the ECO layout as sign-off does, so that its
figures can be set beside sign-off's slack check. For each layout the open
extractor (OpenROAD) reads the DEF with the kit's LEFs, and writes one file a
corner. Each mode and corner is then timed in a session of its own by the
layout tool. A session reads the parasitics, then the mode's SDC with its
port budgets, and the parasitics once more.

These settings matter, as the trial's report showed. It gave setup 0.464 ns
and hold 0.093 ns on run 17, where sign-off gave 0.406 and 0.087 ns.

- The flow's database holds the via resistances of ``setRC.tcl``, 2 ohm a
  cut on Via1 to Via4, where the LEF gives 20 ohm. The DEF read with the LEFs
  keeps the LEF's values.
- The extraction rules hold one nominal model, and sign-off takes the
  capacitance of its slow corner at 1.12 times that and of its fast corner at
  0.88 times. Each corner's file carries the factor as its capacitance unit.
- The layout tool's own extraction reads 637.6 pF of wire capacitance on run
  17 where the open extractor reads 616.6 pF.
- With both corners in one session, the helper of the SDC picks the port
  budgets' reference pin over both corners.

Of the 58 ps by which the trial overstated setup at the slow corner, the
capacitance factor accounts for 45 ps, the vias for 8 ps and the extractor
for 5 ps.

One difference remains. The layout tool times an output's budget against the
early arrival of the reference pin, and sign-off's timer against its late
arrival, about 0.09 ns later at the fast corner. The worst setup path of func
at the fast corner ends at ``sym_data[8]``, so there the report reads 2.368 ns
where sign-off reads 2.406 ns. Every other worst slack agrees within 1.4 ps.

Spares left
-----------

``make eco-spares`` runs the spare check on the ECO's DEF and writes
``spares.txt``. The check counts a gate or flop as used once a pin leaves its
group's tie nets, and a tie once its net reaches a cell outside its group. For
each kind it gives the count still free and the worst distance from a cell of
the design to a free one. The base layout must keep every cell within 150 um
of a spare of each kind (``make spares``). A change takes the spares nearest
its logic, so after it that distance is reported and not judged.

What is held
------------

.. list-table::
   :header-rows: 1

   * - Held to the base
     - Checked by
   * - every instance, fillers included: master, place, orientation
     - the stage, ``make eco-base-check`` (DEF components), sign-off
       ``frozen`` (placement, base_layers)
   * - every layer but Metal1 to TopMetal1 and Via1 to TopVia1, all datatypes
     - ``make eco-base-check`` (GDS), sign-off ``frozen`` (base_layers)
   * - ports, pin shapes, pin order, die and core outline
     - sign-off ``frozen``
   * - clock tree cells, places and sinks
     - sign-off ``frozen``

Wires on Metal1 to TopMetal1 may change, also on nets that the list does not
name, since the router may move neighbouring wires to make room. The report
counts those nets by their wire length. The netlist changes as the list says,
so sign-off's ``frozen`` does not hold logic or netlist. A spare flop or clock
gate that the change clocks adds a sink to the clock tree, and one that it
stitches joins a scan chain. Its name then goes under ``except`` in the
``[frozen]`` table of ``signoff/grake.toml``, with the reason.

``scripts/check_base_layers.py`` compares the two GDS files cell by cell. For
each cell it takes the XOR of its own shapes on every base layer with those
of the cell of the same name, and it compares the cell's references to cells
that hold base layers. The via cells that the DEF reader makes hold routing
layers only and are left out. References without a match are flattened into
the XOR of their layer, so that a moved or resized cell shows on the layers
that it covers. The check also compares the die area and the COMPONENTS of
both DEFs. It prints a row for each layer and ends with PASS or FAIL. A
missing or unreadable file fails it.

Sign-off
--------

``signoff/grake.toml`` judges release 1.4 on its ECO layout. Its files are
the ECO's DEF and GDS and ``1_synth_eco.v``, the base's synthesized netlist
with the change list applied, so ``equiv`` compares the routed netlist with
that edit and ``rtl`` with ``rtl/``. Its ``[frozen]`` table holds the layout
to ``build/grake/final.def``.
