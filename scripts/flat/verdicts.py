# ============================================================================
# verdicts.py
# PASS and FAIL lines of the flat checks
# ============================================================================


class Verdicts:
    def __init__(self):
        self.failed = 0

    def judge(self, ok, item, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    def close(self, check):
        """Prints the check's last line and returns its exit status."""
        print(f"{check}: {'PASS' if self.failed == 0 else 'FAIL'}, {self.failed} failed")
        return 0 if self.failed == 0 else 1
