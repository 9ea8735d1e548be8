Twelfth sign-off run (stopped after the clock tree)
===================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``855799d`` with ``build/`` empty, at the command's own thread counts and with the locked files beside the clone. It was the first run with ``CLOCK_PLAN=sized`` as the flow's default, and its tree was trial H's (clock sized trials record), with the route repair aiming at +0.15 ns of setup (``b3562f6``).

It was stopped after the clock tree stage, 8 minutes in. While it ran, trial H's routed layout was read at slow for the clock slew at each register's clock pin (trials record, trial J): two registers at 0.291 and 0.287 ns and three depth output registers at 0.212 to 0.216 ns, where sign-off's 150 ps at typical lies near 0.21 ns at slow. This run's clock tree stage ran trial H's steps on a placement made by the same steps, and its layout was expected to fail the check ``clocks`` as the eleventh run did; it was not routed to find out. Trial J's steps went into the flow (``1ef6820``), and the thirteenth run took its place.

Nothing of it was measured. Its figures in the runs table are dashes.
