P2 and P3: placement runs that stopped
======================================

Two runs stopped before a placed database was written. Both used the flow
of P1 with region groups added for the capture bands.

P2 stopped inside timing-driven global placement, in the resizer's virtual
repair:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin _28931_/Y: wire step options empty

P3 turned timing-driven placement off to get past it and stopped in the
legalizer:

.. code-block:: text

   Total Placement Failures:        643
   [ERROR DPL-0036] Detailed placement failed.

The unlegalized database was saved and its failing cells listed by place and
group. All 509 to 643 of them were repair buffers and shared gates with no
group, lying in the sequencer channels and capture bands. The legalizer keeps
every cell that is not a member out of a region, so these cells had to leave
the macro field, beyond the displacement limit. Adding the buffers to the
region they lay in still left the cells in the halos.

Fix: the regions steer global placement only and are removed before repair
and legalization. With the hierarchy kept in synthesis (P4), timing-driven
placement ran without RSZ-2008.
