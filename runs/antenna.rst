Antennas
========

The first full pass (33e189d) repaired antennas at global route with a ratio
margin of 10 and once more after detailed routing, and one net was left:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net17791 on Metal3 at fanout17710/A (ratio 243.78, at most 200.00)

The repair after detailed routing ran without a margin and only once, so the
diode that it added brought the net just under the router's own count, and
the rerouted wire went over again. Now both repairs use a margin of 30, the
repair after routing runs up to three rounds until the router's check finds no
net, and the route stage stops on any net left.

.. list-table::
   :header-rows: 1

   * - Pass
     - Diodes at global route
     - Nets after detailed route
     - Rounds after routing
     - Nets left
     - Sign-off
   * - First full pass, margin 10
     - not recorded
     - 10
     - 1
     - 1
     - 1 net, 243.78
   * - Second pass, margin 30
     - 64
     - 16
     - 1
     - 0
     - pass
   * - Third pass, margin 30
     - 41
     - 18
     - 1
     - 0
     - pass

The lines from the third pass:

.. code-block:: text

   Antenna repair: 41 diodes after 29 s
   Antenna check at global route: 0 nets over the ratio
   Antenna check after routing: 18 nets over the ratio, repair round 1
   Detailed route, after antenna repair round 1: 0 violations after 346 s
   Detailed route: 0 violations, 0 antenna nets
