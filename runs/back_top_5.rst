==============================================================================
Top partition clock trunks and a dangling scan chain
==============================================================================

.. Runs back_top_5 and back_top_6, with the sign-off that found the loop

1. Cause
========

With the partition's third views (clock path 0.955 to 1.201 ns), the tree
builder hung the partitions' pins as deep as the registers, in a tree of
16 levels. The skew was low, but the partitions' pins were far beyond the
top's 2.0 ns share of the insertion:

::

    [INFO CTS-0901]  Latency 2287.3 - 3659.2 ps, skew 1371.8 ps
    FAIL partition pin func/slow: 2.775 ns (at most 2.0)
    PASS skew func/slow: 0.367 ns (at most 0.7)

The sign-off of the same layout found a loop of inverters and two drivers
on ``scan_out[6]``:

::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop":
         (rebuffer8653, rebuffer9560, rebuffer9561, rebuffer9562 and 5 more)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]]
         what = "drivers": scan_out[6]

Placement had buffered the port before the chains existed. When the
stitch moved ``scan_out[6]`` to the chain's own buffer, the old chain of
repair inverters stayed behind with no load, and the repair after the
tree joined it into a loop.

2. Fix
======

The tree is built with ``-no_insertion_delay``, and after it each
partition's clock pin gets a trunk of its own from the port, one
``sg13g2_buf_8`` every 250 um. The balance then lifts the top's leaves and
delays the middle partitions' trunks. The stitch removes what a moved port
leaves without a load, back to the first net with another load
(``flow/common/dangling.tcl``), and the trunks use the same removal for
the tree's branches that led only to a partition pin.

.. table:: Table 1. Flat figures before and after the trunks

   ==============================  ===========  ===========
   Figure                          back_top_5   back_top_6
   ==============================  ===========  ===========
   Insertion, slow (ns)            4.101        3.057
   Partition pin, slow (ns)        2.775        1.595
   Skew, slow (ns)                 0.367        0.584
   Hold, fast (ns)                 +0.058       +0.058
   Setup, slow (ns)                +0.819       +0.974
   Clock balance cells             85           915
   ==============================  ===========  ===========

3. Not checked
==============

The trunks' wires are not shielded and have no rule of their own. The 915
balance cells (475 ``sg13g2_dlygate4sd3_1``, 205 ``sg13g2_dlygate4sd1_1``,
235 ``sg13g2_buf_2``) cost about 12,900 um2 and clock power; a tree that
keeps the top's leaves closer would need fewer.
