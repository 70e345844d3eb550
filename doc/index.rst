=====================
Luxor-SNP documents
=====================

Luxor-SNP is the interference nulling processor of the station beamformer ASIC, hardened
in IHP SG13G2 at 140 MHz as four partitions and a shared top level.

* The specification (``specification.rst``) explains how the block works, with its
  floorplan, clocking, number formats, schedule and derived budgets. It includes the
  sections in ``sections/`` that describe each unit.
* The interface (``interface.rst``) gives every port and register, fully enough to verify
  from.
* The integration notes (``integration.rst``) tell the top-level owner how to place,
  connect and time the block, and what its hand-off views were checked for.
* The design review (``design_review.rst``) lists the faults found in the plan, their
  fixes and the tests that cover them.
