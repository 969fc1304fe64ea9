Supply straps below the south row
=================================

The views check compares the abstract's supply pins with the planned met5
straps, and found two ``VGND`` shapes off the pitch::

   FAIL supply VGND: 2 met5 shapes off the 1.6 um straps every 27.2 um:
   1720.52-3212.52 x 14.50-16.10; 174.92-1666.92 x 14.50-16.10

The grid generator had added them itself::

   [INFO PDN-0263] Straps added or lengthened for rails whose straps blocks cut short: 4.

The south macros cut the met4 straps short, so the rails in the 21.88 um
of rows below them reach the grid only through met5. With the first met5
strap 13.6 um above the core's edge, only a ``VPWR`` strap (y 24.48 um)
fell in those rows, and the generator fed the ``VGND`` rails with an extra
strap at y 15.30 um.

The met5 offset is now 4.8 um: ``VPWR`` at y 15.68 um and ``VGND`` at
29.28 um below the south row, and three straps in the 42.14 um above the
north row. The generator adds no strap, the abstract has only planned
supply pins, and sign-off ``grid`` and ``ir`` pass (IR drop 0.05%).

.. list-table::
   :header-rows: 1

   * - figure
     - offset 13.6 um
     - offset 4.8 um
   * - straps added by the generator
     - 4
     - 0
   * - ``VGND`` met5 shapes off the pitch
     - 2
     - 0
