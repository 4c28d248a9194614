/^# Shift mode: every clock gate/,/^}$/d
