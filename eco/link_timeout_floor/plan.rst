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
``make`` rebuilds (``build/ete_top/final.odb``, ``final.def`` and
``final.v``). Every step finds what it needs by query and names no
instance of the release.

1. The patched RTL is synthesized with the release's script
   (``build/ete_top_eco1/synth.v``).
2. ``flow/eco_plan.py`` compares that netlist with the routed one register by
   register, through the equivalence checker, and takes the registers whose
   next state differs. For each it finds, by simulation over the registers,
   ports and macro pins that both netlists name, the input pin in the routed
   logic ahead of the register where a new net gives the new function, and
   builds that net from the types that the spare groups hold, from nets of the
   routed netlist of the same function. A net with wires above Metal3 is taken
   only where no net of the same or the opposite function lacks them, with an
   inverter for the latter. The counterexamples of each comparison are added
   to the patterns, and the routed netlist with the plan applied is compared
   again until it is equal to the patched RTL's netlist.
3. ``flow/eco_connect.tcl`` gives each planned gate to the free spare cell of
   its type (or one that can stand in for it, such as an AOI21 with both AND
   inputs on one net for a NOR2) nearest to the pins it joins, takes the
   spare's inputs off its tie nets, moves the planned pins, and lists every
   net whose pins changed with what happened to it.
4. ``flow/eco_route.tcl`` routes in a session of its own in which every other
   net is held as a special net with its shapes, so the router cannot move
   it. New nets, the spares' tie nets and the nets that gained a spare input
   are routed whole on Metal2 and Metal3. A net that lost a pin keeps its
   wire, less the branch that leads only to that pin, cut below Via3, and a
   patch where the cut leaves metal under its minimum area. A spare whose pin
   the held wires shut in is left out, and the next nearest is taken
   (``flow/eco_connect_route.sh``). ``flow/eco_splice.py`` then writes these
   nets into the layout and fails if anything else differs.
5. ``flow/eco_final.tcl`` checks the spliced layout with the router's rule
   check and the antenna check on the ECO's nets, and writes the database and
   netlist from it. The GDS is merged as in the release.

The router routes the whole of a net again once it has a wire above the top
layer that it is given, and, given the upper layers, it adds wires there. A
net that gains a spare input and already has wires above Metal3 therefore
loses them: the layers from Via3 to Metal5 can lose shapes but gain none, and
TopVia1 and the layers above it stay as they are. Keeping those wires with a
branch to the new pin was tried (a branch net to the nearest pin of the net,
and the net's lower wires alone given to the router) and left router faults
or pins without access.

No cell is added, removed, moved or resized, and the scan chains and the clock
tree are those of release 1.1. The ECO's netlist is compared with the patched
RTL's netlist once more (``make eco-verify``), ``make eco-layers`` counts the
shapes changed on each layer, ``make eco-timing`` times the changed paths on
both layouts, and ``signoff/ete_top_eco1.toml`` signs the ECO off against the
same limits as the top, with release 1.1's layout as its ``[frozen]`` start.

The plan that these steps found for release 1.2, the spares that it took and
the layers that it changed are in the run record "Release 1.2".
