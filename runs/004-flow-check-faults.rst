Faults that stop the placement step
===================================

Each fault was planted in a copy of a placed database or its constraints, and
the placement checks were run on the copy. Every one stopped the step with a
non-zero exit.

================================= ======================================= ==============================================
Fault                             Planted in                              Reported
================================= ======================================= ==============================================
constraint that matches nothing   partition SDC, a false path from a      ``STA-0366 port 'no_such_port' not found``,
                                  port that does not exist                which the make step finds in the log
unconstrained endpoints           partition SDC without the output        ``FLOW CHECK FAILED: constraints: cell_credit
                                  delays of the top-side pins             hrx_bv[0] ...``
illegal macro placement           top database, a data bank moved onto    ``placement: DPL-0033`` and ``macros u_port0
                                  ``u_port0``                             and u_col1.u_data_bank.u_ram overlap``
unconnected supply pin            top database, one cell's VDD pin        ``supply pin _044307_/VDD is unconnected``
                                  disconnected
================================= ======================================= ==============================================

The unmatched constraint is only a warning of the timer, so the check script
itself passes it and the make step catches it in the logs. That route depends
on the message codes of OpenSTA staying as they are.
