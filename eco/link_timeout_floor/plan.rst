ECO plan: LINK_TIMEOUT floor
============================

This ECO makes release 1.2 of the top (``ete_top``) from the routed top of
release 1.1 (commit e714d9b) in the metal layers alone, with the top's spare
cells. The partitions stay as they are in release 1.1.

Change of function
------------------

Every working link brings a time word or a hit tail at least every 16
cycles, so its ``valid`` is never low for more than 15 cycles (interface
manual, "Link words"). Release 1.1 stores any value written to
``LINK_TIMEOUT`` (address ``0x1001``). With a value below 16, a live link
then times out in an ordinary gap between its words. Top counter 3 counts a
timeout that is not real, and the link's next word is extended from the
arrival mark plus ``SKEW`` instead of from its own latest time
(specification, "Time base" and "Arrival mark").

From release 1.2 a written value below 16 is stored as 16. Values of 16 to
255 are stored as written, the reset value stays 32, and every other register
is unchanged. The interface manual gives the new text under "Top registers".

Where the floor is made
-----------------------

The floor is made at the register's input in ``ete_cfg_decode``, where the
data word's value is written:

.. code-block:: systemverilog

   if (address == 16'h1001) begin
     link_timeout <= (config_value[7:4] == 4'd0) ? 8'd16 : config_value[7:0];
   end

One floor there serves all four link receivers, and their compare
(``idle_next >= link_timeout``) is left as it is. The compare in each
receiver would need the same logic four times, in four places. The register
is not read back through any port or status record, so storing 16 is seen
only through the timeouts.

With ``v`` the written value and ``z`` the term ``v[7:4] == 0``, the
register's bits 0 to 3 take ``v[k] & !z``, bit 4 takes ``v[4] | z``, and bits
5 to 7 take ``v[7:5]`` as before. In the netlist the data value reaches each
register bit through the enable logic (a hold of the old value unless the
register is written), so the change is a new data term at one input of that
logic in each of the five bits.

How it is made
--------------

``make eco`` runs these steps from the routed top of release 1.1 that
``make`` rebuilds (``build/ete_top/final.odb`` and ``final.v``):

1. The patched RTL is synthesized with the release's script
   (``build/ete_top_eco1/synth.v``).
2. ``flow/eco_plan.py`` compares that netlist with the routed one register by
   register, through the equivalence checker, and takes the registers whose
   next state differs. For each it finds, by simulation over the registers,
   ports and macro pins that both netlists name, the input pin in the routed
   logic ahead of the register where a new net gives the new function, and
   builds that net from the types that the spare groups hold. The
   counterexamples of each comparison are added to the patterns, and the
   routed netlist with the plan applied is compared again until it is equal to
   the patched RTL's netlist.
3. ``flow/eco_connect.tcl`` gives each planned gate to the free spare cell of
   its type (or one that can stand in for it, such as an AOI21 with both AND
   inputs on one net for a NOR2) nearest to the pins it joins, takes the
   spare's inputs off its tie nets, moves the planned pins, and lists every
   net whose pins changed.
4. ``flow/eco_route.tcl`` routes the listed nets on Metal2 and Metal3 in a
   session of its own in which every other net is held as it is, and
   ``flow/eco_splice.py`` puts their wiring into the layout.
5. ``flow/eco_final.tcl`` writes the database and netlist from the routed DEF,
   and the GDS is merged as in the release.

No cell is added, removed, moved or resized, and the scan chains and the clock
tree are those of release 1.1. The ECO's netlist is compared with the patched
RTL's netlist once more (``make eco-verify``), and ``signoff/ete_top_eco1.toml``
signs it off against the same limits as the top.

The plan that these steps found for release 1.2 is in the run record
"Release 1.2 ECO".
