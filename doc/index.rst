Tannate-ACL
===========

Tannate-ACL is a switch ingress ACL classifier in ASAP7. It classifies one packet key per cycle at 1.125 GHz
against up to 960 prioritized range rules.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   budgets
   spine_pin_order
   design_review
   test_note
