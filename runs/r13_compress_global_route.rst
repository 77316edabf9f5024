r13: compress partition global route and its centre line
=========================================================

The placed compress partition of r11 and r12 (330 x 18.63 um, 50.0%) was routed globally (``make vrf_compress-grt``, 4 threads), on M2 to M6 with a quarter of every layer's tracks kept back and 20 extra passes at most.
It ran 6 minutes.

Centre line.
``flow/grt.tcl`` now writes the route guides and counts, on each horizontal layer, the guides that cross the global-route cell boundary nearest the die's centre, against that layer's tracks across the line less those under a supply strap and less the router's quarter.
The crossing holds the lanes 8 to 15 on their way to the banks of the west half, the crossbar's selects and the partition's other traffic.

.. code-block:: text

   overflowing gcells: 2239 (8164 tracks), within 10 um of the centre line: 0 (0 tracks)
   centre line at x = 164.730 um (die centre 165.000 um)
   layer tracks usable demand excess
   M2      390    292    178      0
   M4      366    274    170      0
   M6      230    172    107      0

455 guides cross the line against 738 usable tracks, 62%, and no cell within 10 um of it overflows.
The split crossbar does what the plan's crossbar section asks of it at the centre line.

Overflow inside the halves.
The rest of the band does not route at 50%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              149286        115738           77.53%            10 /  0 / 2816
   M4              163121        120855           74.09%            14 /  0 / 4084
   M6               97513         64782           66.43%             8 /  0 / 1070
   Total           761867        458615           60.20%            34 / 10 / 8164

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0 to 40
     - 40 to 80
     - 80 to 120
     - 120 to 160
     - 160 to 200
     - 200 to 240
     - 240 to 280
     - 280 to 330
   * - overflowing gcells
     - 0
     - 16
     - 459
     - 107
     - 0
     - 864
     - 793
     - 0
   * - overflow (tracks)
     - 0
     - 54
     - 1,151
     - 231
     - 0
     - 3,651
     - 3,077
     - 0

The overflow is horizontal and lies in the middle of each half, most of it in the east half.
Each half selects, for each of its eight banks, one of sixteen lanes (``data | ({32{select[l]}} & lane_data[l])`` in ``vrf_compress_half``), so every data bit of every lane is wired to the multiplexers of all eight banks of the half.
Any vertical cut inside a half is therefore crossed by about 16 x 32 = 512 lane wires, against 264 at the centre line.
The east half also takes in two sets of lanes from its south edge (slots 8 to 15 and the east copy of slots 0 to 7), so its lane registers stand twice as dense.
The plan's track budget counted the centre crossing only.

After global route the worst slack fell from +40.1 ps to -283.2 ps (TNS -4,734 ps): the input buffer's entry pointer ``head_reg`` fans out to the lane registers of both halves, and its detours around the congestion cost 330 ps.

Height needed.
The same netlist was placed and routed at 42% in a scratch build (the level's utilisation set to 0.42, nothing else changed), which gave a core 20.79 um tall, a band of 21.87 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - 50% (17.55 um core)
     - 42% (20.79 um core)
   * - overflowing gcells
     - 2,239
     - 96
   * - overflow (tracks)
     - 8,164
     - 105
   * - centre-line demand, usable tracks
     - 455 of 738
     - 483 of 881
   * - worst setup slack, placement
     - +40.1 ps
     - +20.1 ps
   * - worst setup slack, global route
     - -283.2 ps
     - -11.3 ps

At the specification's 50% the compress partition is not routable.
It needs about 42% (a band of about 22 um), or a crossbar whose lanes do not reach every bank's multiplexer across the half, such as rotation in stages.
The committed flow keeps 50%, as specified, and the plan's compress band and die height will have to follow whichever is chosen.

The congestion picture is ``doc/images/vrf_compress_congestion.png`` (orange from 80% of the usable tracks, red from 90%, dark red above 100%).
Not done: detailed routing, which this overflow rules out.
