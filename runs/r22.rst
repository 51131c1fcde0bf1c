r22: make signoff with the new floorplan, stopped in antenna repair
==================================================================

``make signoff`` on a clean clone, 8 threads, RTL of commit ``c290702`` (the TAP
changes of design review R22), flow of ``7b575d9``: the east pockets without cells,
west and east channels of 42 and 68 um, the clock repair of ``5ea9bdb``, and a
global route of 40 rounds with timing repaired on its routes and one round of
antenna repair. It was stopped in that antenna round.

Clock tree
----------

The tree hook took 33 balancing buffers out above the latest registers, moved 3
clock gates, padded 31 branches and removed 28 buffers in front of the macros::

    clock fanout: 64 buffers added
    clock balance: 31 padding cells, registers 2.215 to 2.833 ns, mean 2.590 ns
    clock balance: macro taps 28 buffers removed, 0 moves, 0 padding cells, -0.297 to 0.044 ns against the registers' mean
    [INFO RSZ-0032] Inserted 524 hold buffers.

After its repair the flow's SDC read -0.237 ns (``u_csr.write_data[8]`` scan input,
estimated parasitics, slow corner).

Global route
------------

=============================  ==========
figure                         r22
=============================  ==========
overflow after 40 rounds       1,799
global route                   749 s
repair_design                  628 s, 527 buffers in 448 nets
repair_timing                  1,138 s
setup after repair             -0.854 ns (31 endpoints, ``data_q`` capture)
=============================  ==========

The antenna round found 388 violations, placed 253 jumpers and 348 diodes, and
then spent 45 minutes on one thread in the router's rip-up of the changed nets
(``repairAntennas``, ``updateDirtyRoutes``, ``mazeRouteMSMD`` on its stack). It was
stopped there, and the flow now repairs no antennas (commit ``52e888a``). Run r23
went on from r22's tree without the antenna round.
