..
   ===========================================================================
   02_place_short.rst : first placement in the short outline
   ===========================================================================

============================================
Run 02, First Placement in the Short Outline
============================================

1. Run
======

The run was ``make place OUTLINE=short THREADS=4`` on a working copy of the RTL
with the first timing fixes (the beat count from a registered handshake and
shorter counter and table-builder paths), at 1.25 ns. The outline is derived from
the measured area with the north strip taken off. It took 18 min 47 s.

.. table:: Stage figures

   ============  ========  ===========  ========  =========  ===========
   Stage         WNS (ps)  TNS (ps)     Hold WNS  Cells      Cell area
   ============  ========  ===========  ========  =========  ===========
   2_floorplan   -240.0    -701,459.3   -16.1     72,154     11,267.8
   3_global      +82.0     0            -13.6     69,392     11,121.4
   3_place       +77.1     0            -14.2     69,425     11,128.4
   ============  ========  ===========  ========  =========  ===========

The die is 259.20 x 120.42 um (base 259.20 x 129.60 um), and placed
utilization is 46.4%.

2. Diagnosis
============

Timing closes with margin, but ``make check-floorplan`` failed:

.. code-block:: text

   FAIL  u_header_decoder.u_lengths.u_macro (R0) faces its pins west, but its logic lies east of it (mean x 177.7 um)
   floorplan check FAILED: 1 fault(s)

The floorplan faced the build table east and the code-length table west, with
the header decoder and table builder meant to lie between them. The placer put
that logic east of both macros instead, in the base outline as well:

.. table:: Mean x of each north macro's logic

   ==============  ==============  ==============  ==============
   Macro           x (um)          Base logic      Short logic
   ==============  ==============  ==============  ==============
   Build table     130.3 to 147.0  179.8           227.0
   Code lengths    161.0 to 166.5  161.9           177.7
   ==============  ==============  ==============  ==============

In the base outline the code-length logic lay 2 um from the macro's centre, so
the check passed there by chance.

3. Fix
======

The code-length table now faces east (``MY``), like the build table. Both
outlines are placed again with the next RTL.
