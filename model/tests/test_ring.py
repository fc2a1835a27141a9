# ============================================================================
# test_ring.py
# Ring node forwarding, registers and commits
# ============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import ring  # noqa: E402
from smx_model.ring import flit  # noqa: E402


def started():
    path = ring.ConfigPath()
    path.idle(40)
    return path


def write_mask(path, mask):
    for k in range(4):
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, k, (mask >> (16 * k)) & 0xFFFF))


class ForwardingTest(unittest.TestCase):

    def test_response_with_zero_hops_passes(self):
        path = started()
        response = flit(ring.OP_RESPONSE, 0, 2, 0xBEEF)
        self.assertEqual(path.ring_cycle(True, response), (True, response))

    def test_pass_and_response_keep_hop_count(self):
        path = started()
        for word in (flit(ring.OP_PASS, 0, 4, 3), flit(ring.OP_PASS, 9, 1, 7),
                     flit(ring.OP_RESPONSE, 5, 0, 0x1234)):
            self.assertEqual(path.ring_cycle(True, word), (True, word))

    def test_hop_count_decrements(self):
        path = started()
        self.assertEqual(path.ring_cycle(True, flit(ring.OP_WRITE, 3, 0, 0x0F0F)),
                         (True, flit(ring.OP_WRITE, 2, 0, 0x0F0F)))
        self.assertEqual(path.ring.rows[0], 0xFFFF)

    def test_write_taken_leaves_empty_slot(self):
        path = started()
        self.assertEqual(path.ring_cycle(True, flit(ring.OP_WRITE, 0, 1, 0x00F0)), (False, 0))
        self.assertEqual(path.ring.rows[1], 0x00F0)

    def test_read_becomes_response(self):
        path = started()
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, 3, 0xA5A5))
        self.assertEqual(path.ring_cycle(True, flit(ring.OP_READ, 0, 3, 0)),
                         (True, flit(ring.OP_RESPONSE, 0, 3, 0xA5A5)))
        self.assertEqual(path.ring_cycle(True, flit(ring.OP_READ, 0, 4, 0))[1],
                         flit(ring.OP_RESPONSE, 0, 4, 0))
        self.assertEqual(path.ring_cycle(True, flit(ring.OP_READ, 0, 17, 0))[1],
                         flit(ring.OP_RESPONSE, 0, 17, 0))


class CommitTest(unittest.TestCase):

    def test_status_until_core_copy(self):
        path = started()
        write_mask(path, 0xFF)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 3))
        self.assertEqual(path.ring.status(), 1)
        polls = 0
        while path.ring.status():
            path.ring_cycle()
            polls += 1
            self.assertLess(polls, 20)
        self.assertEqual(path.core.cfg_rows, 0xFF)
        tag = path.first_write()
        self.assertEqual((tag.rows, tag.start), (0xFF, True))

    def test_second_commit_keeps_pending_start(self):
        path = started()
        path.first_write()
        write_mask(path, 0xFF)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 3))
        path.idle(12)
        write_mask(path, 0xFFFF)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 1))
        path.idle(12)
        tag = path.first_write()
        self.assertEqual((tag.rows, tag.start), (0xFFFF, True))
        self.assertFalse(path.first_write().start)

    def test_commit_during_transfer_is_queued(self):
        path = started()
        path.first_write()
        write_mask(path, 0x0F)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 3))
        self.assertTrue(path.ring.req)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, 0, 0x00F0))
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 1))
        self.assertTrue(path.ring.queued)
        self.assertEqual(path.ring.status(), 1)
        path.idle(20)
        self.assertEqual(path.ring.status(), 0)
        tag = path.first_write()
        self.assertEqual((tag.rows, tag.start), (0xF0, True))

    def test_copy_with_first_write_applies_to_next_block(self):
        path = started()
        path.first_write()
        write_mask(path, 0x3)
        for word in (flit(ring.OP_WRITE, 0, ring.REG_CTRL, 1), 0):
            path.ring.edge(True, bool(word), word, path.core.ack, path.core.need)
        self.assertTrue(path.ring.req)
        while not path.core.req_sync[1]:
            path.core.edge(path.ring)
        tag = path.first_write()
        self.assertTrue(path.core.ack)
        self.assertEqual(tag.rows, ring.ALL_ROWS)
        self.assertEqual(path.first_write().rows, 0x3)


class ResetTest(unittest.TestCase):

    def test_release_drops_three_edges(self):
        path = started()
        for _ in range(5):
            path.ring_cycle(rst_n=False)
        outputs = [path.ring_cycle(True, flit(ring.OP_PASS, 0, 0, k), rst_n=True) for k in range(5)]
        self.assertEqual([valid for valid, _ in outputs], [False, False, False, True, True])
        self.assertEqual(outputs[3][1], flit(ring.OP_PASS, 0, 0, 3))

    def test_ring_reset_keeps_core_copy(self):
        path = started()
        write_mask(path, 0x1)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 1))
        path.idle(20)
        for _ in range(5):
            path.ring_cycle(rst_n=False)
        path.idle(10)
        self.assertEqual(path.ring.rows, [0xFFFF] * 4)
        self.assertEqual(path.first_write().rows, 0x1)

    def test_core_reset_fetches_committed_mask(self):
        path = started()
        write_mask(path, 0x7)
        path.ring_cycle(True, flit(ring.OP_WRITE, 0, ring.REG_CTRL, 1))
        path.idle(20)
        path.first_write()
        path.core.reset()
        self.assertTrue(path.core.need)
        path.idle(20)
        tag = path.first_write()
        self.assertEqual((tag.rows, tag.start), (0x7, True))


if __name__ == "__main__":
    unittest.main()
