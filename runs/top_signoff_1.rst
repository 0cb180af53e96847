Top, first whole sign-off: a port without a buffer
==================================================

The first whole run of the sign-off command on the routed top was stopped
after its timing checks, when flat timing had shown the hold miss at the
AHB answer synchronizer in shift mode (``top_clock_1.rst``) and a rebuild
was due anyway. Its second attempt, on the layout with that fixed, was
stopped at the same point for a layout fault of its own::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: lb_valid

Port buffering at placement had passed over ``lb_valid`` and the other
loopback inputs, which each drive one cell. A step after the clock tree now
puts a buffer in front of every data input whose loads are not all
buffers. It found 33 such ports (``lb_error``, ``lb_phase``, nine bits of
``lb_tag``, ``lb_valid``, ``scan_en`` and ``scan_mode``). The ``lb_`` ports
keep their 445 ps budget with room to spare.

The same attempts also failed three checks outside the layout, which
stand in the final run's record:

- ``structure``: ``htrans[0]`` is never read, and no reason is listed.
- ``crossings``: 130 crossings have no ``[[crossing]]`` entry, among them
  the two reset synchronizers, the AHB handshake and the words it holds
  stable, and the scan inputs of the partitions, which the command takes
  as asynchronous in functional mode.
