r07: a lower placement density
==============================

To spread the crowded place in band B we reran r06 with ``PLACE_DENSITY``
of 0.50 in place of 0.62, on the command line of a trial build.

::

    core_clk            0.295        0.000        0    28311
    [INFO GRT-9041] The design will route, but it is crowded: one in ten such dies stayed open.
    A first detailed routing leaves 3842 violations among 97630 nets, 2.0 a net where they lie ...
    asks for 136% ... what passes 115% adds up to 1160 tracks.

The lower density made the crowding worse, not better: the hot spot is set
by the two port 1 faces of band B and the wires between them, not by how
tightly the cells pack. ``PLACE_DENSITY`` stays 0.62.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (0.62)
     - r07 (0.50)
   * - ``core_clk`` WNS after repair (ns)
     - +0.530
     - +0.295
   * - Tightest spot
     - 131%
     - 136%
   * - Tracks over 115%
     - 825
     - 1,160
