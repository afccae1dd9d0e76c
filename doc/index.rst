Citadelle-WMB
=============

Citadelle-WMB merges out-of-order DMA fragments from eight flash channels into whole 64-byte lines and writes them to host memory over CXL.cache. It is built in ASAP7 at 850 MHz as eight hardened port partitions under one top level.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chapter
     - Contents
   * - `Specification <specification.html>`_
     - what the design does, its units and pipeline, clocks and resets, floorplan, timing plan and verification plan
   * - `Interface <interface.html>`_
     - every port, message, register and reset, and the outcome where requests meet, as the reference for verification
   * - `Models <models.html>`_
     - the protocol models, what they cover and what they found
   * - `Design review <design_review.html>`_
     - the cases found against the plan, their fixes and the runs that cover them
   * - `Integration <integration.html>`_
     - what the surrounding chip must provide, the block's clocks, resets, power and scan, its open items and limits, and the hand-off views
