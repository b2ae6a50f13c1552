Runs
====

Each run of the layout flow has a record here, with excerpts of its reports
and its pictures. Slack is the worst at any corner in ps (setup at the slow
corner, hold at the fast one) as sign-off measured it, or as the flow did
where sign-off did not reach the stage. Overflow is that of the final global
route, in tracks, and the DRC count is sign-off's judged markers. Area is the
cell area without fill, taps and macros.

==================================== =========== ============= ==== === ==== ======== === ==========
run                                  commit      stage reached WNS  TNS hold overflow DRC area (um2)
==================================== =========== ============= ==== === ==== ======== === ==========
`stop-01 <stop-01-first-route.rst>`_ uncommitted sign-off      57.6 0   11.5 0        0   2,969.5
`row-01 <row-01-first-route.rst>`_   uncommitted sign-off      32.1 0   13.3 0        0   2,759.6
==================================== =========== ============= ==== === ==== ======== === ==========
