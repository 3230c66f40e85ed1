import pathlib
import shlex
import subprocess
import sys
import traceback


class CheckFailed(Exception):
    pass


def require(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).exists()]
    if missing:
        raise CheckFailed(f"missing {', '.join(missing)}")


def run_tool(command, arguments, log, timeout, cwd=None, environment=None):
    """Run a tool command line with more arguments, its output to log."""
    words = shlex.split(command) + [str(argument) for argument in arguments]
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open("w") as output:
        try:
            done = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                  stdin=subprocess.DEVNULL, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"timed out after {timeout} s; see {log}")
        except OSError as error:
            raise CheckFailed(f"cannot run {words[0]}: {error}")
    if done.returncode != 0:
        raise CheckFailed(f"exit {done.returncode}; see {log}")
    return log.read_text(errors="replace")


def judge(label, body):
    """Print one PASS or FAIL line for the check and exit with its status."""
    try:
        figure = body()
    except CheckFailed as failure:
        print(f"FAIL {label}: {failure}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {label}: the check crashed")
        sys.exit(1)
    print(f"PASS {label}: {figure}")
