r21: the speed grade, the SRAM lead's tolerance and a finer step
=================================================================

R46 asks the tree to aim at the SRAM lead less the shift that routing adds. The
tree adds a delay buffer in front of a pin's SRAM clock gate while the pin
leads the register mean by more than the aim and the tolerance, and one such
buffer is a step of 17.6 to 25 ps. With release 1.0's 3 ps tolerance and the
aim of 41.4 ps a pin ends between about 24 and 44 ps, which is what r19 and
r20 saw. Two changes were tried on r18's floorplan (no guides, working tree
on top of commit 33b8637):

- a tolerance of half a step, 10 ps, so that the tree leaves each pin within
  about 10 ps of the aim. The tree put the pins at 34.7 to 48.7 ps, and after
  routing the tap store's pin led by 37.0 ps, short of the 37 ps that the
  clock report asks with its 2 ps to spare (the report failed on it). The
  other eight pins lay between 40.2 and 58.2 ps, and the zone skews at 16.6
  to 17.9 ps.
- sizing the buffer at each pin to the size that brings the pin closest to
  its target, as a step finer than a delay buffer (a change to the shared
  tree script, behind a setting). At the tree the four sizes from BUFx6f to
  BUFx12f moved the pins by only 1 to 4 ps, since the gate ahead of the
  buffer slows as its load grows, so the run was stopped after the tree and
  the change was taken out.

The grade keeps the aim of 41.4 ps with a tolerance of 11.6 ps, so that the
tree stops where release 1.0's stopped (53 ps) and leaves pins up to one step
under it. On r18's floorplan that routed to 39.7 to 57.6 ps (runs r18 and
r22), and on the grade's floorplan to 41.6 to 49.9 ps (run r23). No setting
of the aim and tolerance alone holds every pin inside the window by
construction, since a step of about 20 ps and a routing shift of 1.7 to
13.9 ps together span more than the 26 ps of the window; the README lists
this as open.
