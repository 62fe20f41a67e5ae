# ==========================================================================
# sessions.py: tables written by the timing sessions
# ==========================================================================

import os


class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.unannotated = None
        self.slack = {}
        self.paths = {}
        self.clock_pins = []
        self.sinks = []
        self.sram = []


def read_sessions(paths):
    """{(mode, corner): Session}, and the problems of tables that are missing or cut short."""
    sessions = {}
    problems = []
    for path in paths:
        if not os.path.exists(path):
            problems.append(f"no table {path}, see its session's log")
            continue
        session = None
        complete = False
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "scene":
                    session = Session(fields[1], fields[2])
                elif fields[0] == "annotation":
                    session.unannotated = int(fields[1])
                elif fields[0] == "slack":
                    session.slack[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "path":
                    session.paths[fields[1]] = (fields[2], fields[3], fields[4], float(fields[5]))
                elif fields[0] == "clock_pin":
                    session.clock_pins.append((fields[1], fields[2], float(fields[3])))
                elif fields[0] == "sink":
                    session.sinks.append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
                elif fields[0] == "sram":
                    session.sram.append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
                elif fields[0] == "done":
                    complete = True
                else:
                    raise ValueError(fields[0])
            except (AttributeError, IndexError, ValueError):
                problems.append(f"{path} line {number} is unreadable")
                break
        if session is None or not complete:
            problems.append(f"{path} is incomplete")
            continue
        sessions[(session.mode, session.corner)] = session
    return sessions, problems
