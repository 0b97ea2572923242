"""Keep an own check's row in the pending list while the check misses.

An own check is run as pending_row.run(main, KEY, PREFIX). With --pending FILE on its command line (and
--pending-key NAME for a second database's row), a run that fails
writes the row 'KEY  text' into FILE, where text is what the check printed after 'PREFIX FAIL' (or on the lines before
a bare 'PREFIX FAIL'); a run that passes removes the row. KEY has no colon, so that the sign-off reads the row as the
project's own. Without --pending, nothing is written.
"""
import contextlib
import datetime
import fcntl
import io
import os
import sys
import traceback


def _take_option(argv, option="--pending"):
    """Remove OPTION VALUE (or OPTION=VALUE) from argv and return VALUE, or None."""
    for index, arg in enumerate(argv):
        if arg == option:
            if index + 1 >= len(argv):
                raise SystemExit(f"{option} needs a value")
            value = argv[index + 1]
            del argv[index:index + 2]
            return value
        if arg.startswith(option + "="):
            del argv[index]
            return arg.split("=", 1)[1]
    return None


class _Tee(io.TextIOBase):
    def __init__(self, stream):
        self.stream = stream
        self.text = io.StringIO()

    def write(self, data):
        self.stream.write(data)
        self.text.write(data)
        return len(data)

    def flush(self):
        self.stream.flush()


def miss_text(output, prefix):
    """The figure a failed run printed: text after 'PREFIX FAIL:', or the lines before a bare 'PREFIX FAIL'."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    fails = [line[len(prefix) + 6:].strip() for line in lines if line.startswith(prefix + " FAIL:")]
    if fails:
        return "; ".join(fails)
    if prefix + " FAIL" in lines:
        end = lines.index(prefix + " FAIL")
        return "; ".join(lines[:end])
    return "the check ended without a verdict line"


def update(path, key, text):
    """Write 'key  text' into path, replacing the key's row; text None removes the row."""
    if ":" in key or not key:
        raise ValueError(f"pending key {key!r} must be non-empty and have no colon")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        rows = [row for row in handle.read().splitlines() if row.split(None, 1)[:1] != [key]]
        if text is not None:
            stamp = datetime.date.today().isoformat()
            rows.append(f"{key:<29} {' '.join(text.split())} (own check, {stamp})")
        handle.seek(0)
        handle.truncate()
        handle.write("".join(row + "\n" for row in rows))


def run(main, key, prefix):
    """Run main() with --pending (and --pending-key, which names the row in place of KEY) taken off sys.argv, and
    keep the row in step with its verdict."""
    path = _take_option(sys.argv)
    key = _take_option(sys.argv, "--pending-key") or key
    tee = _Tee(sys.stdout)
    code = 0
    try:
        with contextlib.redirect_stdout(tee):
            result = main()
        code = result if isinstance(result, int) else 0
    except SystemExit as stop:
        code = stop.code if isinstance(stop.code, int) else (0 if stop.code is None else 1)
        if not isinstance(stop.code, int) and stop.code is not None:
            print(stop.code, file=tee)
    except Exception as error:  # a crash is a miss, never a pass
        traceback.print_exc()
        print(f"{prefix} FAIL: {type(error).__name__}: {error}", file=tee)
        code = 1
    if path is not None:
        update(path, key, miss_text(tee.text.getvalue(), prefix) if code else None)
    return code
