srp256 at commit f1317df: run 33 repeated
=========================================

``make LEVEL=srp256 signoff`` in a fresh clone of commit f1317df, with
``build/`` empty and no commit made in the clone during the run, on 8
threads beside run 37. It took 158 minutes and gave SIGNOFF PASS, with
every project check passing::

   SIGNOFF PASS srp256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro-hold: PASS func fast_1p32V_m40C: worst 0.174 ns at g_bank[4].u_bank.u_sram.u_macro/A_DIN[17], margin 0.15 ns
   own checks passed

The commits since run 33's 0fe75b3 change the ECO's naming of a second trim
buffer, the base's clock settings and comments. The run confirms that they
leave srp256 as it was: the ECO input and rounds print the same figures as
run 33's, the final database has the same SHA-256 (``428aef...``), and the
15 figures that ``--record`` writes to ``runs/signoff.csv`` are unchanged.
Every srp256 figure of run 33 therefore stands for commit f1317df: setup
+0.329 ns, hold +0.160 ns, macro input hold +0.174 ns, insertion 2.666 ns,
skew 0.412 ns, ``sram_early`` -1.057 ns against -1.15, 1,963 hold cells
(3.80%), workload power 92.337 mW, IR drop 0.045%, 26 of 30 and 19 of 20
mutants caught. DRC took 2,640 s.

``signoff run signoff/srp256.toml --release`` on this database gave
``SIGNOFF PASS srp256: 30 passed``. ``make LEVEL=srp256 views`` built every
view and checked each model (largest difference 0.003 ns), and the
integration notes, skew schedule and hold report of srp256 were written
again from this build; they differ from run 33's only in the run's number.
