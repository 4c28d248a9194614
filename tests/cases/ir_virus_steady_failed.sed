1s/^PASSED$/FAILED: whole_run: 90.00% of nets annotated, at least 95% expected/
