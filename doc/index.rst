==================
RXTL Documentation
==================

RXTL is the receive data-link and transaction layer of a PCIe 6.0 x16
flit-mode root port, built in ASAP7 at 1.05 GHz. Its documents are listed
below.

===================================================  ===================================================================
Document                                             Content
===================================================  ===================================================================
`Specification <spec.rst>`_                          design, clocks and resets, flit and TLP formats, sequence rules,
                                                     banks, ordering, credits, latencies, floorplan and power plan
`Sizes and Margins <derivations.rst>`_               derivations of the die, pins, band, credits, queue and skid depths,
                                                     header formats, stamp window, bumps and IR split
`Interface <interface.rst>`_                         ports, transfers, register map, resets at the ports and the outcome
                                                     of requests that meet
`Design Review <design_review.rst>`_                 review findings with their fixes and covering tests
`Integration Notes <integration.rst>`_               duties of the neighbouring blocks, clocks, resets, scan and respin
===================================================  ===================================================================
