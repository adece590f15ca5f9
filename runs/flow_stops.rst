Flow stops
==========

1 Purpose
---------

The flow through placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and the floorplan check must fail on a layout that breaks a target. Each was
planted once in a copy of the flow and its build.

2 Results
---------

Each planted fault and what stopped is listed below.

+----------------------------+------------------+------------------------------------------------------+
| Fault                      | Stage            | Message                                              |
+============================+==================+======================================================+
| ``hold`` misspelled in the | floorplan        | ``constraint matches nothing: get_ports hold_typo``  |
| slice SDC                  |                  |                                                      |
+----------------------------+------------------+------------------------------------------------------+
| Output delay of the        | floorplan        | ``There are 129 unconstrained endpoints``, then      |
| combine outputs removed    |                  | ``constraints leave paths or ports untimed``         |
+----------------------------+------------------+------------------------------------------------------+
| Bank 3 moved 2 nm past the | floorplan macro  | ``macro u_store.g_bank\[3\].u_sram.u_ram lies        |
| core edge                  | check            | outside the core``                                   |
+----------------------------+------------------+------------------------------------------------------+
| VDD pin of one cell        | power grid       | ``supply pin _20065_/VDD is not on a POWER net``     |
| disconnected               | supply check     |                                                      |
+----------------------------+------------------+------------------------------------------------------+
| Bank 2 turned to MY in the | floorplan check  | ``FAIL macros: bank 2 is MY at x 36.038; the target  |
| placed DEF                 |                  | is R0 against the east core edge``                   |
+----------------------------+------------------+------------------------------------------------------+

Every stage ended with exit status 1, and the floorplan check printed
``FLOORPLAN CHECK FAIL: 1``. The same flow and check pass on the unchanged
copy.

3 Not checked
-------------

The checks were planted by hand and are not part of CI, since the project
keeps no tests of its build scripts.
