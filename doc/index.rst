anoa-svc
========

anoa-svc is the multiband seam blender of the surround-view SoC, one flat hard block in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
