import os
import subprocess


def run_klayout(command, log_path, limit_s, fail):
    """Runs a KLayout batch command in a process group of its own, killed at the time limit.

    A time-out or a non-zero exit goes to fail, with the log's first error line. Returns the log's text.
    """
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            fail(f"klayout ran past {limit_s // 60} minutes; see {log_path}")
    text = log_path.read_text(errors="replace")
    if status != 0:
        lines = text.strip().splitlines() or ["no output"]
        fail(f"klayout exit {status}: {next((line for line in lines if 'ERROR' in line), lines[-1]).strip()}")
    return text
